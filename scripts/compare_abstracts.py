# Abstract comparison between two revisions

import sys

from lef_shapes import read_lef_macro

# With --moved, the two abstracts are of different outlines: they must differ
# in size and pin positions and agree in everything else that does not depend
# on the outline (pin names, directions, uses and layers, obstructed layers).
# The supply pins are straps, whose number follows the outline.
moved = "--moved" in sys.argv[1:]
paths = [arg for arg in sys.argv[1:] if arg != "--moved"]
if len(paths) != 2:
    sys.exit("usage: compare_abstracts.py [--moved] FIRST.lef SECOND.lef")
first_path, second_path = paths
print("compare_abstracts: {} against {}".format(first_path, second_path), flush=True)
first = read_lef_macro(first_path)
second = read_lef_macro(second_path)
differences = []

# Compare name, class and outline
for key in ("name", "class", "size"):
    if first[key] != second[key]:
        differences.append("{}: {} against {}".format(key, first[key], second[key]))

# Compare pins by name, direction, use, layer and shape
for name in sorted(set(first["pins"]) | set(second["pins"])):
    if name not in second["pins"]:
        differences.append("pin {} only in the first".format(name))
    elif name not in first["pins"]:
        differences.append("pin {} only in the second".format(name))
    else:
        a = first["pins"][name]
        b = second["pins"][name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                differences.append("pin {} {}: {} against {}".format(name, key, a[key], b[key]))
        if sorted(a["shapes"]) != sorted(b["shapes"]):
            differences.append("pin {} shapes: {} against {}".format(name, sorted(a["shapes"])[:2], sorted(b["shapes"])[:2]))

# Compare obstructions layer by layer
for layer in sorted(set(first["obstructions"]) | set(second["obstructions"])):
    a = sorted(first["obstructions"].get(layer, []))
    b = sorted(second["obstructions"].get(layer, []))
    if a != b:
        differences.append("obstructions on {}: {} against {} rectangles differ".format(
            layer, len(set(a) - set(b)), len(set(b) - set(a))))

if moved:
    kept = []
    for key in ("name", "class"):
        if first[key] != second[key]:
            kept.append("{}: {} against {}".format(key, first[key], second[key]))
    if first["size"] == second["size"]:
        kept.append("size: both {}, where the outlines should differ".format(first["size"]))
    if sorted(first["pins"]) != sorted(second["pins"]):
        kept.append("pin names: {} against {}".format(len(first["pins"]), len(second["pins"])))
    moved_pins = 0
    for name in sorted(set(first["pins"]) & set(second["pins"])):
        a = first["pins"][name]
        b = second["pins"][name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                kept.append("pin {} {}: {} against {}".format(name, key, a[key], b[key]))
        if sorted({layer for layer, _ in a["shapes"]}) != sorted({layer for layer, _ in b["shapes"]}):
            kept.append("pin {} layers".format(name))
        if sorted(a["shapes"]) != sorted(b["shapes"]):
            moved_pins += 1
    if sorted(first["obstructions"]) != sorted(second["obstructions"]):
        kept.append("obstructed layers: {} against {}".format(sorted(first["obstructions"]), sorted(second["obstructions"])))
    for line in kept[:20]:
        print("compare_abstracts: differs in " + line)
    print("compare_abstracts: size {} against {}, {} of {} pins moved, {} obstruction layers, {}".format(
        first["size"], second["size"], moved_pins, len(first["pins"]), len(first["obstructions"]),
        "{} differences beyond the outline, FAIL".format(len(kept)) if kept else "outline and pin positions differ, PASS"))
    sys.exit(1 if kept else 0)

for line in differences[:20]:
    print("compare_abstracts: differs in " + line)
print("compare_abstracts: {} pins, {} obstruction layers, {}".format(
    len(first["pins"]), len(first["obstructions"]),
    "{} differences, FAIL".format(len(differences)) if differences else "identical, PASS"))
sys.exit(1 if differences else 0)
