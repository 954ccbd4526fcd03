# GDS stream

import os
import subprocess

import pya


def fail(message):
    print("gds: " + message, flush=True)
    os._exit(1)


def_path = os.path.abspath(def_)
gds_path = os.path.abspath(gds)

# Read the file names from the flow's settings
names = ["tech_lef", "cell_lefs", "macro_lef", "cell_gds", "layer_map_tech", "macro_master", "design"]
script = "source {}\n".format(settings) + "".join(
    "puts [join ${} \\t]\n".format(name) for name in names)
result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
values = dict(zip(names, result.stdout.rstrip("\n").split("\n")))
for name, value in values.items():
    if not value:
        fail("the settings give no {}".format(name))

# Read the DEF with the layer map and the LEFs by absolute path
# The technology file names its LEF relative to the DEF's folder, so its list is replaced.
technology = pya.Technology()
technology.load(values["layer_map_tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [values["tech_lef"]] + values["cell_lefs"].split("\t") + [values["macro_lef"]]
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != values["design"]:
    fail("the DEF's top cell is {}, not {}".format(top.name, values["design"]))
print("gds: read {} with {} cells".format(def_path, layout.cells()))

# Drop the abstract views of the cells that the libraries and the SRAM's LEF define
libraries = values["cell_gds"].split("\t")
library_cells = {values["macro_master"]}
for library in libraries:
    source = pya.Layout()
    source.read(library)
    library_cells.update(cell.name for cell in source.each_cell())
for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()

# Take each cell's layout from the library
for library in libraries:
    layout.read(library)
    print("gds: merged {}".format(library))

# Check that only the SRAM stays empty
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()
               and any(True for _ in cell.each_parent_cell()))
unexpected = [name for name in empty if name != values["macro_master"]]
if unexpected:
    fail("no layout for {}".format(", ".join(unexpected)))
print("gds: {} left empty as a black box".format(", ".join(empty) or "no cell"))

# Keep only the design and the cells under it
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

os.makedirs(os.path.dirname(gds_path), exist_ok=True)
layout.write(gds_path)
print("gds: wrote {}, {} cells".format(gds_path, layout.cells()))
