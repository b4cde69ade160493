# GDS of a finished level: the DEF read through the platform's layer map,
# every cell replaced by its own layout from the given GDS files.
# Run as: klayout -zz -rd tech=LYT -rd def=DEF -rd lefs="..." -rd gds="..."
#   -rd allow_empty=REGEXP -rd top=NAME -rd out=GDS -r stream_gds.py

import os
import re
import sys

import pya

# The reader takes relative LEF paths from the DEF's folder, so every path
# is made absolute.
lefs = [os.path.abspath(path) for path in lefs.split()]
sources = [os.path.abspath(path) for path in gds.split()]
empty_ok = re.compile(allow_empty) if allow_empty else None

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(vars()["def"], options)
design = layout.cell(top)
if design is None:
    sys.exit(f"stream_gds: no cell {top} in the DEF")

# The DEF reader draws each cell from its LEF. Those views are emptied, so
# that the GDS files fill them; vias stay as the DEF made them.
via_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index():
        continue
    if cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
        via_cells.add(cell.name)
        continue
    cell.clear()

# A block's GDS holds standard cells too. Each read overwrites cells of the
# same name, so they are not drawn twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for source in sources:
    layout.read(source, merge)

# A cell still empty has no layout in any file. The platform's memory
# models ship none, and are allowed to stay empty by pattern.
missing = []
allowed = []
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index() or cell.name in via_cells:
        continue
    if not cell.is_empty() or not layout.cell(cell.cell_index()).parent_cells():
        continue
    if empty_ok and empty_ok.fullmatch(cell.name):
        allowed.append(cell.name)
    else:
        missing.append(cell.name)
for name in sorted(allowed):
    print(f"stream_gds: {name} has no layout, allowed empty")
if missing:
    sys.exit("stream_gds: no layout for " + ", ".join(sorted(missing)))

# Only the design's own tree goes out; cells that the GDS files brought but
# the design does not use are left behind.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)

# No time stamps, so that two streams of one DEF give the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(out, save)
print(f"stream_gds: wrote {out} with {result.cells()} cells")
