# GDS of one level from its final DEF, cells kept as instances of the library's layouts
#   klayout -zz -r flow/stream.py -rd def_file=... -rd top=... -rd out=... -rd lyt=...
#     -rd lefs="..." -rd libraries="..." -rd blocks="..."
import os
import sys

import pya

# The kit's layer map and LEF/DEF options, with the LEFs named in full. KLayout
# looks for a relative LEF path from the DEF's folder, and a LEF that it does not
# find costs the vias, or places a mirrored block without its size, with only a
# warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
for path in lefs.split():
    if not os.path.isabs(path) or not os.path.isfile(path):
        print(f"stream: LEF {path} is not an absolute path to a file", file=sys.stderr)
        sys.exit(1)
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream: no cell {top} in {def_file}", file=sys.stderr)
    sys.exit(1)

# Every cell but the top and the DEF's vias is emptied, then filled from the
# library GDS. A hardened block's GDS comes last and replaces its abstract.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in libraries.split():
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in blocks.split():
    layout.read(path, block_options)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

# The SRAMs have no layout in the kit and stay empty. Any other empty cell is
# a library or block GDS that was not read.
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
orphans = [cell.name for cell in output.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: empty cells {empty[:5]}, cells outside {top} {orphans[:5]}", file=sys.stderr)
    sys.exit(1)

output.write(out)
print(f"stream: {out}, {sum(1 for _ in output.each_cell())} cells")
