# Abstract comparison between two revisions

import sys

from lef_shapes import read_lef_macro

if len(sys.argv) != 3:
    sys.exit("usage: compare_abstracts.py FIRST.lef SECOND.lef")
first_path, second_path = sys.argv[1:]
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

for line in differences[:20]:
    print("compare_abstracts: differs in " + line)
print("compare_abstracts: {} pins, {} obstruction layers, {}".format(
    len(first["pins"]), len(first["obstructions"]),
    "{} differences, FAIL".format(len(differences)) if differences else "identical, PASS"))
sys.exit(1 if differences else 0)
