# Lane GDS merge

import os
import sys

import pya


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"stream: {name} is not set")
    return value


def_file = setting("STREAM_DEF")
out_file = setting("STREAM_GDS")
top_name = setting("FLOW_TOP")
lef_files = setting("TECH_LEF").split() + setting("CELL_LEF").split() + setting("MACRO_LEFS").split()
gds_files = setting("STREAM_CELL_GDS").split()
map_file = setting("STREAM_MAP")

# Read the routed DEF
# The LEF files are given with full paths and the technology's own LEF list is not read, so the vias and
# cells are found wherever the DEF lies.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001
layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: {def_file} has no cell {top_name}")
print(f"stream: read {def_file}, {top.child_instances()} instances")

# Replace the cell abstracts by their layouts
# Only the cells that the kit's files hold are emptied. The others are the vias of the DEF, which must keep
# their shapes.
kit_cells = set()
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    kit_cells.update(cell.name for cell in library.each_cell())
children = {layout.cell(index).name for index in top.each_child_cell()}
masters = children & kit_cells
for name in masters:
    layout.cell(name).clear()
for gds in gds_files:
    layout.read(gds)
    print(f"stream: merged {gds}")
vias = children - kit_cells
empty = sorted(name for name in children if layout.cell(name).is_empty())
if empty:
    sys.exit(f"stream: no layout for {', '.join(empty[:20])}")
print(f"stream: {len(masters)} cells from the kit's layouts, {len(vias)} vias from the DEF")

# Drop the cells that the kit's files bring but the lane does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

# Check the pins
# The map file puts each top-level pin on the drawing datatype, on the pin datatype (2) and its name on the
# label datatype (25), which is where the decks look for ports.
labels = 0
for info in layout.layer_infos():
    if info.datatype == 25:
        labels += sum(1 for shape in top.shapes(layout.layer(info)).each() if shape.is_text())
ports = int(setting("STREAM_PORTS"))
if labels < ports:
    sys.exit(f"stream: {labels} pin labels for {ports} ports")
print(f"stream: {labels} pin labels for {ports} ports")

layout.write(out_file)
print(f"stream: wrote {out_file}")
