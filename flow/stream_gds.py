# ============================================================
# stream_gds.py  GDS of a level from its DEF and cell layouts
# ============================================================
# Run as: klayout -zz -r flow/stream_gds.py -rd def=... -rd out=... -rd top=...
#   -rd tech=LYT -rd lefs="..." -rd layouts="..." -rd empty=REGEX
# Cells stay instances. Each cell that the DEF places is taken from the
# given layouts; a cell that none of them holds must match the empty
# pattern (the SRAMs, which the kit ships without a layout).

import os
import re
import sys

import pya

# The reader takes relative LEF paths from the DEF's folder and makes an
# empty macro, with a warning only, for a view that it does not find.
# Placed that way, a flipped block lands a whole height off.
for path in lefs.split():
    if not os.path.isabs(path) or not os.path.isfile(path):
        print(f"stream_gds: LEF {path} must be an absolute path to a file")
        sys.exit(1)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# ------------------------------------------------------------
# Placed and routed design
# ------------------------------------------------------------
layout = pya.Layout()
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF views are emptied, the router's vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# ------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------
# A later file replaces a cell of the same name, so that the cells inside
# a block's own GDS are not drawn twice
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layouts.split():
    layout.read(path, merge)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty)
for cell in streamed.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is placed nowhere")
        errors += 1
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"stream_gds: cell {cell.name} has no layout, as allowed")

if errors:
    sys.exit(1)

# Without time stamps, the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
streamed.write(out, save)
print(f"stream_gds: wrote {out}")
