# ---------------------------------------------------------------------------
# gds_merge.py  Final DEF streamed to GDS with the cell layouts
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--black-boxes", default="")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# The technology's LEF list counts from the DEF's folder, so it is replaced by
# absolute paths. A relative path that misses loses every via of the routing.
technology = db.Technology()
technology.load(options.tech)
layout_options = technology.load_layout_options
layout_options.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
layout_options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(options.def_file, layout_options)
top_index = layout.cell(options.top).cell_index()

# Cells from the LEF abstracts are emptied and refilled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in options.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(options.top).copy_tree(layout.cell(options.top))

errors = 0
black_box = re.compile(options.black_boxes) if options.black_boxes else None
for cell in merged.each_cell():
    if cell.is_empty():
        if black_box and black_box.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds_merge: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != options.top and cell.parent_cells() == 0:
        print(f"gds_merge: ERROR {cell.name} is not placed in {options.top}")
        errors += 1

via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if via_cells == 0:
    print("gds_merge: ERROR no via cells, the LEF vias were not read")
    errors += 1

# KLayout stamps every library and cell with the time of writing unless told
# not to, and two builds of one layout would then differ.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(options.out, save_options)
print(f"gds_merge: {options.out}, {merged.cells()} cells, {via_cells} via cells, {errors} errors")
sys.exit(1 if errors else 0)
