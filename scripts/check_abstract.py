# Abstract check against the routed layout

import re
import sys

from lef_shapes import covered_share, read_def_outline, read_lef_macro

KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
COVER_LAYERS = ["M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
TOLERANCE = 0.0015

failures = 0


def result(ok, name, figure):
    global failures
    if not ok:
        failures += 1
    print("check_abstract: {} {}: {}".format("PASS" if ok else "FAIL", name, figure), flush=True)


if len(sys.argv) != 5:
    sys.exit("usage: check_abstract.py ABSTRACT.lef LAYOUT.def SRAM.lef SRAM_NAME")
abstract_path, def_path, sram_lef_path, sram_name = sys.argv[1:]

# Read the abstract, the layout and the SRAM's own view
print("check_abstract: reading {} and {}".format(abstract_path, def_path), flush=True)
try:
    macro = read_lef_macro(abstract_path)
except (OSError, ValueError) as error:
    print("check_abstract: FAIL abstract unreadable: {}".format(error))
    sys.exit(1)
layout = read_def_outline(def_path)
sram = read_lef_macro(sram_lef_path, sram_name)

# Compare the outline with the die
die = layout["die"]
die_size = (die[2] - die[0], die[3] - die[1])
size = macro["size"] or (0.0, 0.0)
result(macro["class"] == "BLOCK" and die[:2] == (0.0, 0.0)
       and all(abs(a - b) < TOLERANCE for a, b in zip(size, die_size)),
       "outline", "class {}, size {:.3f} x {:.3f} um, die {:.3f} x {:.3f} um".format(
           macro["class"], size[0], size[1], *die_size))

# Compare every signal pin's name, direction, layer and shape
signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
missing = sorted(set(signal_pins) - set(macro["pins"]))
extra = sorted(name for name, pin in macro["pins"].items()
               if pin["use"] not in ("POWER", "GROUND") and name not in signal_pins)
wrong = []
layers = {}
for name, pin in sorted(signal_pins.items()):
    if name not in macro["pins"]:
        continue
    lef_pin = macro["pins"][name]
    expected = sorted(pin["shapes"])
    found = sorted(lef_pin["shapes"])
    same = len(expected) == len(found) and all(
        a[0] == b[0] and all(abs(p - q) < TOLERANCE for p, q in zip(a[1], b[1])) for a, b in zip(expected, found))
    if lef_pin["direction"] != pin["direction"] or not same:
        wrong.append(name)
    for layer, _ in found:
        layers[layer] = layers.get(layer, 0) + 1
result(not missing and not extra and not wrong, "signal pins",
       "{} in the layout, {} missing, {} extra, {} with another direction, layer or shape{}; layers {}".format(
           len(signal_pins), len(missing), len(extra), len(wrong),
           " ({})".format(", ".join((missing + extra + wrong)[:5])) if missing or extra or wrong else "",
           ", ".join("{} {}".format(layer, count) for layer, count in sorted(layers.items()))))

# Check the supply pins and their layers
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = macro["pins"].get(name)
    if pin is None:
        result(False, "supply pin " + name, "missing")
        continue
    pin_layers = sorted({layer for layer, _ in pin["shapes"]})
    result(pin["use"] == use and pin_layers and set(pin_layers) <= SUPPLY_LAYERS, "supply pin " + name,
           "use {}, {} shapes on {}".format(pin["use"], len(pin["shapes"]), " ".join(pin_layers) or "no layer"))

# Check that the keep-out is open on M1 to M5 and blocked above
# The blockage around the keep-out is checked in four rectangles, and again in
# bands of one database unit along its edges, where a thin gap would be lost
# in the area of a larger rectangle.
keepouts = {box for layer in KEEPOUT_LAYERS for box in layout["blockages"].get(layer, [])}
if len(keepouts) != 1:
    for name in ("keep-out", "around the keep-out", "over the keep-out"):
        result(False, name, "the layout holds {} routing blockage boxes on M1 to M5, not one".format(len(keepouts)))
else:
    box = keepouts.pop()
    x0, y0, x1, y1 = box
    step = 1 / layout["units"]
    blocked = [layer for layer in KEEPOUT_LAYERS if covered_share(box, macro["obstructions"].get(layer, [])) > 0]
    result(not blocked, "keep-out",
           "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, open on {}{}".format(
               *box, " ".join(layer for layer in KEEPOUT_LAYERS if layer not in blocked) or "no layer",
               "; blocked on " + " ".join(blocked) if blocked else ""))

    surround = [(0, 0, die_size[0], y0), (0, y1, die_size[0], die_size[1]), (0, y0, x0, y1), (x1, y0, die_size[0], y1),
                (x0 - step, y0, x0, y1), (x1, y0, x1 + step, y1), (x0, y0 - step, x1, y0), (x0, y1, x1, y1 + step)]
    gaps = [layer for layer in KEEPOUT_LAYERS
            if any(covered_share(part, macro["obstructions"].get(layer, [])) < 1 - 1e-9
                   for part in surround if 0 <= part[0] < part[2] <= die_size[0] and 0 <= part[1] < part[3] <= die_size[1])]
    result(not gaps, "around the keep-out",
           "rest of the die blocked up to the keep-out's edges on {}{}".format(
               " ".join(layer for layer in KEEPOUT_LAYERS if layer not in gaps) or "no layer",
               "; open on " + " ".join(gaps) if gaps else ""))

    uncovered = [layer for layer in COVER_LAYERS if covered_share(box, macro["obstructions"].get(layer, [])) < 1 - 1e-9]
    result(not uncovered, "over the keep-out",
           "blocked on {}{}".format(" ".join(layer for layer in COVER_LAYERS if layer not in uncovered) or "no layer",
                                    "; open on " + " ".join(uncovered) if uncovered else ""))

# Check that every bank is blocked on the layers of its own view
sram_layers = sorted(sram["obstructions"])
width, height = sram["size"]
banks = 0
open_banks = []
for entry in layout["components"]:
    found = re.search(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not found or found.group(2) != sram_name:
        continue
    banks += 1
    x = int(found.group(3)) / layout["units"]
    y = int(found.group(4)) / layout["units"]
    turned = found.group(5) in ("E", "W", "FE", "FW")
    box = (x, y, x + (height if turned else width), y + (width if turned else height))
    for layer in sram_layers:
        if covered_share(box, macro["obstructions"].get(layer, [])) < 1 - 1e-6:
            open_banks.append("{} on {}".format(found.group(1).replace("\\", ""), layer))
result(banks > 0 and not open_banks, "banks",
       "{} banks blocked on {}{}".format(banks, " ".join(sram_layers),
                                          "; open: " + ", ".join(open_banks[:4]) if open_banks else ""))

print("check_abstract: {}".format("FAIL, {} failures".format(failures) if failures else "PASS"))
sys.exit(1 if failures else 0)
