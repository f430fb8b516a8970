# Merges the routed DEF with the cells' GDS into one GDS file.
# Run as: klayout -zz -r scripts/merge_gds.py -rd def=FILE -rd out=FILE -rd lyt=FILE
#         -rd lefs="FILES" -rd gds="FILES" -rd allow_empty=REGEX
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("def_file", "out", "lyt", "lefs", "gds", "allow_empty"):
    if name not in globals():
        fail(f"missing -rd {name}")

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths in the technology file count from the DEF's folder, which loses the vias when
# the DEF lies elsewhere, so every LEF is named here by its full path.
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = gds.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gave no top cell")

# Every cell that the top places must have a layout, unless its name is allowed to be empty.
allowed = re.compile(allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

layout.write(out)
print(f"merge_gds: wrote {out}, top cell {top.name}, {len(top.called_cells())} cells")
