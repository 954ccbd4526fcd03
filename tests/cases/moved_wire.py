#!/usr/bin/env python3
"""Move one untouched net's wire"""

import sys

# Shift the first straight segment of the first routed net outside the
# touched set by one M2 track, and name the net
routed_def, moved_def, touched_file = sys.argv[1:4]
shift = 36
with open(touched_file) as handle:
    touched = {line.strip() for line in handle if line.strip()}

moved = None
inside = False
with open(routed_def) as source, open(moved_def, "w") as target:
    for line in source:
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
        elif words[:2] == ["END", "NETS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            net = words[1]
        elif inside and moved is None and net not in touched and words[:1] in (["+"], ["NEW"]):
            layer = words.index("(") - 1
            points = words[layer + 1:]
            if len(points) == 8 and points[4] == "(" and points[6] == "*" and points[7] == ")":
                points[2] = str(int(points[2]) + shift)
                line = line[:len(line) - len(line.lstrip())] + " ".join(words[:layer + 1] + points) + "\n"
                moved = net
        target.write(line)

if moved is None:
    sys.exit("moved_wire: no straight segment of an untouched net found")
print(f"moved_wire: moved a segment of {moved} by {shift} in y, in {moved_def}")
