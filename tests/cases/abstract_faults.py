# Faulty abstract copies

import os
import re
import sys

good_path, out_dir = sys.argv[1:]
os.makedirs(out_dir, exist_ok=True)
with open(good_path) as source:
    good = source.read()


def write(name, text):
    if text == good:
        sys.exit("abstract_faults: the edit for {} changed nothing".format(name))
    with open(os.path.join(out_dir, name + ".lef"), "w") as target:
        target.write(text)
    print("abstract_faults: wrote {}.lef".format(name))


def pin_block(text, pin):
    found = re.search(r"  PIN {}\n.*?  END {}\n".format(re.escape(pin), re.escape(pin)), text, re.S)
    if not found:
        sys.exit("abstract_faults: no pin " + pin)
    return found


# Move lookup_valid from M5 to M3
block = pin_block(good, "lookup_valid")
write("pin_layer", good[:block.start()] + block.group(0).replace("LAYER M5", "LAYER M3") + good[block.end():])

# Shift lookup_valid by one pin pitch along the north edge
shifted = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                 lambda m: "RECT  {:.3f} {} {:.3f} {}".format(float(m.group(1)) + 0.432, m.group(2),
                                                               float(m.group(3)) + 0.432, m.group(4)),
                 block.group(0))
write("pin_shifted", good[:block.start()] + shifted + good[block.end():])

# Put the VDD pin on M7
block = pin_block(good, "VDD")
write("supply_layer", good[:block.start()] + block.group(0).replace("LAYER M9", "LAYER M7") + good[block.end():])

# Block M3 over the whole die, keep-out included
size = re.search(r"SIZE (\S+) BY (\S+) ;", good)
write("keepout_blocked", re.sub(r"(    LAYER M3 ;\n)(     RECT [^\n]*\n)+",
                                lambda m: "{}     RECT  0 0 {} {} ;\n".format(m.group(1), *size.groups()), good, count=1))

# Give M6 the rectangles of M5, which opens the keep-out on M6
m5 = re.search(r"    LAYER M5 ;\n((?:     RECT [^\n]*\n)+)", good)
write("keepout_over", re.sub(r"(    LAYER M6 ;\n)(     RECT [^\n]*\n)+", lambda m: m.group(1) + m5.group(1), good, count=1))

# Start the M4 rectangle east of the keep-out 0.018 um further east
m4 = re.search(r"    LAYER M4 ;\n((?:     RECT [^\n]*\n)+)", good)
east = [line for line in m4.group(1).splitlines(True) if float(line.split()[1]) > 0]
if len(east) != 1:
    sys.exit("abstract_faults: M4 holds {} rectangles that start east of x = 0, not one".format(len(east)))
moved = re.sub(r"RECT\s+(\S+)", lambda m: "RECT  {:.3f}".format(float(m.group(1)) + 0.018), east[0], count=1)
write("keepout_gap", good[:m4.start(1)] + m4.group(1).replace(east[0], moved) + good[m4.end(1):])

# Start the M1 obstruction east of bank 0
write("bank_open", re.sub(r"(    LAYER M1 ;\n     RECT  )0(\.0*)? ", r"\g<1>20 ", good, count=1))

# Make the outline one row taller
write("outline", re.sub(r"SIZE (\S+) BY (\S+) ;",
                        lambda m: "SIZE {} BY {:.3f} ;".format(m.group(1), float(m.group(2)) + 0.27), good, count=1))
