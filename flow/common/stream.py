# GDS merge

import os
import sys

import pya


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"stream: {name} is not set")
    return value


# Read the routed DEF
# The LEF files are given with full paths and the technology's own LEF list is not read, so the vias and
# cells are found wherever the DEF lies.
def_file = setting("STREAM_DEF")
top_name = setting("FLOW_TOP")
lef_files = setting("TECH_LEF").split() + setting("CELL_LEF").split() + setting("MACRO_LEFS").split()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = setting("STREAM_MAP")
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

# Put the layouts in place of the abstracts
# A cell that the layout files hold is emptied first. The others are the DEF's own vias and keep their shapes.
gds_files = setting("STREAM_CELL_GDS").split()
drawn = set()
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & drawn:
    layout.cell(name).clear()

# A routed block's GDS holds its own copies of the kit's cells and vias, which are the same drawings, so a
# cell read again replaces the one already there rather than adding its shapes twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files:
    layout.read(gds, merge)
    print(f"stream: merged {gds}")
missing = sorted(name for name in used if layout.cell(name).is_empty())
if missing:
    sys.exit(f"stream: no layout for {', '.join(missing[:20])}")
print(f"stream: {len(used & drawn)} cells from layout files, {len(used - drawn)} vias from the DEF")

# Drop unused cells
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

# Check the pin labels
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

out_file = setting("STREAM_GDS")
layout.write(out_file)
print(f"stream: wrote {out_file}")
