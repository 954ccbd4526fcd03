# Layout picture

import os
import re

import pya


def fail(message):
    print("layout_picture: FAIL " + message, flush=True)
    os._exit(1)


shapes_path = globals().get("shapes") or fail("shapes is not set")
png_path = globals().get("png") or fail("png is not set")
title_text = globals().get("title", "")
image_width = int(globals().get("width", "1600"))

UNITS = [
    ("queue", "#ff7f0e", "request queue, conflict unit"),
    ("crossbar", "#1f77b4", "read crossbar"),
    ("l0", "#2ca02c", "L0"),
    ("wbuf", "#d62728", "write buffer"),
    ("banks", "#9467bd", "bank groups and bank ports"),
    ("response", "#8c564b", "compare stage, response"),
    ("control", "#e377c2", "control, ring node, resets"),
    ("clock", "#000000", "clock tree"),
    ("spare", "#17becf", "spare cells"),
    ("spare_used", "#ff00ff", "spare cells in use"),
    ("none", "#bdbdbd", "no unit found"),
]
PIN_GROUPS = [
    ("pred_l0_", "pred_l0_*"),
    ("lookup_", "lookup_*"),
    ("pred_", "pred_*"),
    ("train_", "train_*"),
    ("ring_", "ring_*"),
    ("core_", "core_clk, core_rst_n, scan_en"),
    ("scan_en", "core_clk, core_rst_n, scan_en"),
]


def pin_group(name):
    chain = re.match(r"scan_(in|out)\[(\d+)\]", name)
    if chain:
        return "scan chains 0 to 7" if int(chain.group(2)) < 8 else "scan chains 8 to 15"
    return next((text for prefix, text in PIN_GROUPS if name.startswith(prefix)), "other pins")

# Read the shapes that the database script wrote
die = core = None
banks = []
keepouts = []
pins = []
wires = []
cells = {name: [] for name, _, _ in UNITS}
with open(shapes_path) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        try:
            kind = fields[0]
            box = [float(value) for value in fields[-4:]]
            if kind == "die":
                die = box
            elif kind == "core":
                core = box
            elif kind == "bank":
                banks.append((int(fields[1]), fields[2], box))
            elif kind == "keepout":
                keepouts.append(box)
            elif kind == "pin":
                pins.append((fields[1], fields[2], box))
            elif kind == "cell":
                cells[fields[1]].append(box)
            elif kind == "wire":
                wires.append(box)
            else:
                raise ValueError(kind)
        except (IndexError, KeyError, ValueError):
            fail("{}:{}: can't read '{}'".format(shapes_path, number, line.rstrip()))
if die is None or core is None or len(banks) != 8 or not pins:
    fail("{} lacks the die, core, eight banks or the pins".format(shapes_path))
print("layout_picture: {} cells, {} banks, {} keep-out, {} pins".format(
    sum(len(boxes) for boxes in cells.values()), len(banks), len(keepouts), len(pins)), flush=True)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
die_width = die[2] - die[0]
die_height = die[3] - die[1]


def layer(name):
    return layout.layer(pya.LayerInfo(name))


def add_box(layer_index, box):
    top.shapes(layer_index).insert(pya.DBox(*box))


def add_text(layer_index, text, x, y, height, anchor="left"):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    label.size = height
    label.halign = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter,
                    "right": pya.HAlign.HAlignRight}[anchor]
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layer_index).insert(label)


# Draw the cells of each unit
unit_layers = {}
for name, colour, label in UNITS:
    unit_layers[name] = layer("unit_" + name)
    for box in cells[name]:
        add_box(unit_layers[name], box)

# Draw the listed wires over the cells, widened to be seen
wire_layer = layer("wire")
for box in wires:
    grow = 0.25
    add_box(wire_layer, (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))

# Draw the banks with their index and orientation
bank_layer = layer("bank")
text_layer = layer("text")
bank_text_layer = layer("bank_text")
for index, orient, box in sorted(banks):
    add_box(bank_layer, box)
    centre_x = (box[0] + box[2]) / 2
    add_text(bank_text_layer, "bank {}".format(index), centre_x, (box[1] + box[3]) / 2 + 2.5, 2.6, "centre")
    add_text(bank_text_layer, orient, centre_x, (box[1] + box[3]) / 2 - 2.5, 2.2, "centre")

# Draw the keep-out
keepout_layer = layer("keepout")
for box in keepouts:
    add_box(keepout_layer, box)
    add_text(text_layer, "keep-out", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 3.2, "centre")

# Draw the outlines
die_layer = layer("die")
core_layer = layer("core")
top.shapes(die_layer).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]),
                                        pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3]),
                                        pya.DPoint(die[0], die[1])], 0.3))
add_box(core_layer, core)

# Draw each pin as a mark across the die edge, and name each group of pins
# The pins are 20 nm wide, so a mark of 2 um shows where they lie.
pin_layer = layer("pin")
groups = {}
for name, pin_layer_name, box in pins:
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    if y >= die[3] - 0.5:
        mark = (x - 0.06, die[3] - 1.0, x + 0.06, die[3] + 1.0)
        edge = "north"
    elif y <= die[1] + 0.5:
        mark = (x - 0.06, die[1] - 1.0, x + 0.06, die[1] + 1.0)
        edge = "south"
    elif x <= die[0] + 0.5:
        mark = (die[0] - 1.0, y - 0.06, die[0] + 1.0, y + 0.06)
        edge = "west"
    else:
        mark = (die[2] - 1.0, y - 0.06, die[2] + 1.0, y + 0.06)
        edge = "east"
    add_box(pin_layer, mark)
    label = pin_group(name)
    low, high = groups.get((edge, label), (1e9, -1e9))
    along = x if edge in ("north", "south") else y
    groups[(edge, label)] = (min(low, along), max(high, along))
for (edge, label), (low, high) in sorted(groups.items()):
    if edge == "north":
        add_text(text_layer, label, (low + high) / 2, die[3] + 4.0, 2.6, "centre")
    elif edge == "south":
        add_text(text_layer, label, (low + high) / 2, die[1] - 4.0, 2.6, "centre")
    elif edge == "west":
        add_text(text_layer, label, die[0] - 2.5, (low + high) / 2, 2.2, "right")
    else:
        add_text(text_layer, label, die[2] + 2.5, (low + high) / 2, 2.2, "left")

# Write the legend right of the die, with the cell count of each unit
legend_x = die[2] + 8
legend_y = die[3] - 4
if title_text:
    add_text(text_layer, title_text, legend_x, legend_y, 3.6)
    legend_y -= 9
for name, colour, label in UNITS:
    if not cells[name]:
        continue
    add_box(unit_layers[name], (legend_x, legend_y - 2, legend_x + 4, legend_y + 2))
    add_text(text_layer, "{} ({:,})".format(label, len(cells[name])), legend_x + 6, legend_y, 2.8)
    legend_y -= 6.5
if wires:
    add_box(wire_layer, (legend_x, legend_y - 2, legend_x + 4, legend_y + 2))
    add_text(text_layer, "ECO wires ({:,} shapes)".format(len(wires)), legend_x + 6, legend_y, 2.8)
    legend_y -= 6.5
legend_y -= 2
add_box(bank_layer, (legend_x, legend_y - 2, legend_x + 4, legend_y + 2))
add_text(text_layer, "SRAM bank, with its orientation", legend_x + 6, legend_y, 2.8)
legend_y -= 6.5
add_box(keepout_layer, (legend_x, legend_y - 2, legend_x + 4, legend_y + 2))
add_text(text_layer, "keep-out, no cells, no M1 to M5", legend_x + 6, legend_y, 2.8)
legend_y -= 6.5
add_box(pin_layer, (legend_x, legend_y - 2, legend_x + 4, legend_y + 2))
add_text(text_layer, "pins", legend_x + 6, legend_y, 2.8)
legend_y -= 6.5
add_text(text_layer, "Only the ECO's wires are drawn; no fill, no taps." if wires else "Routing, fill and taps are not drawn.", legend_x, legend_y, 2.4)
legend_y -= 5
add_text(text_layer, "Scale: die {:.3f} x {:.3f} um".format(die_width, die_height), legend_x, legend_y, 2.4)

# Render the layout
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()


def style(layer_index, fill, frame, dither, width=0, transparent=False):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = width
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
style(core_layer, "#ffffff", "#9e9e9e", 1)
for name, colour, label in UNITS:
    style(unit_layers[name], colour, colour, 0)
style(wire_layer, "#ff00ff", "#ff00ff", 0)
style(bank_layer, "#e0e0e0", "#424242", 0, 1)
style(keepout_layer, "#ffcc80", "#e65100", 5, 2)
style(pin_layer, "#00838f", "#00838f", 0)
style(die_layer, "#000000", "#000000", 0)
style(bank_text_layer, "#212121", "#212121", 0, 1)
style(text_layer, "#000000", "#000000", 0, 1)

area = pya.DBox(die[0] - 54, die[1] - 9, die[2] + (118 if wires else 100), die[3] + 9)
height = int(round(image_width * area.height() / area.width()))
view.save_image_with_options(png_path, image_width, height, 0, 2, 0, area, False)
if not os.path.exists(png_path):
    fail("no picture written to " + png_path)
print("layout_picture: wrote {} ({} x {} px)".format(png_path, image_width, height), flush=True)
