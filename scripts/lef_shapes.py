# LEF and DEF shape readers

import re


def read_lef_macro(path, name=None):
    """Return the first MACRO (or the one named) as a dict of size, class, pins and obstructions."""
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO" and (name is None or words[1] == name):
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}, "obstructions": {}}
                continue
            if key == "END" and len(words) > 1 and words[1] == macro["name"] and pin is None:
                return macro
            if pin is not None:
                if key == "END" and len(words) > 1 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    pin["shapes"].append((layer, rect(words[1:5])))
                continue
            if section == "OBS":
                if key == "END":
                    section = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    macro["obstructions"].setdefault(layer, []).append(rect(words[1:5]))
                continue
            if key == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif key == "OBS":
                section = "OBS"
    if macro is None:
        raise ValueError("{} holds no MACRO{}".format(path, "" if name is None else " " + name))
    raise ValueError("{}: MACRO {} has no END".format(path, macro["name"]))


def rect(values):
    x0, y0, x1, y1 = (round(float(value), 4) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_def_outline(path):
    """Return the die, the pins, the components of interest and the layer blockages of a DEF."""
    design = {"units": None, "die": None, "pins": {}, "components": [], "blockages": {}}
    section = None
    entry = ""
    with open(path) as source:
        for raw in source:
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(value / design["units"] for value in numbers[:4])
                elif re.match(r"^(PINS|COMPONENTS|BLOCKAGES) ", line):
                    section = line.split()[0]
                elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    break
                continue
            if line == "END " + section:
                section = None
                continue
            entry += " " + line
            if not line.endswith(";"):
                continue
            if section == "PINS":
                read_def_pin(design, entry)
            elif section == "COMPONENTS":
                words = entry.split()
                if len(words) > 2 and words[0] == "-":
                    design["components"].append(entry)
            elif section == "BLOCKAGES":
                found = re.search(r"LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if found:
                    corners = [int(value) / design["units"] for value in found.groups()[1:]]
                    design["blockages"].setdefault(found.group(1), []).append(rect(corners))
            entry = ""
    return design


def read_def_pin(design, entry):
    name = re.search(r"^\s*- (\S+)", entry).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    use = re.search(r"\+ USE (\S+)", entry)
    shapes = []
    for port in entry.split("+ PORT")[1:] or [entry]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            raise ValueError("pin {} has no placement".format(name))
        if place.group(3) != "N":
            raise ValueError("pin {} has orientation {}, which the reader does not turn".format(name, place.group(3)))
        x, y = (int(value) for value in place.groups()[:2])
        for found in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(value) for value in found.groups()[1:])
            corners = [(x + x0) / design["units"], (y + y0) / design["units"],
                       (x + x1) / design["units"], (y + y1) / design["units"]]
            shapes.append((found.group(1), rect(corners)))
    design["pins"][name.replace("\\", "")] = {
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }


def covered_share(box, rects):
    """Share of the box's area that the union of the rectangles covers."""
    clipped = []
    for x0, y0, x1, y1 in rects:
        x0, y0 = max(x0, box[0]), max(y0, box[1])
        x1, y1 = min(x1, box[2]), min(y1, box[3])
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    area = (box[2] - box[0]) * (box[3] - box[1])
    if not clipped or area <= 0:
        return 0.0
    xs = sorted({value for shape in clipped for value in (shape[0], shape[2])})
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((shape[1], shape[3]) for shape in clipped if shape[0] <= left and shape[2] >= right)
        length = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                length += upper - bottom
                top = upper
            elif upper > top:
                length += upper - top
                top = upper
        covered += length * (right - left)
    return covered / area
