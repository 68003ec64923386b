"""Streams the routed ldc to GDS: the DEF through the platform's layer map,
with the standard cells' own layouts merged in."""

import os
import re
import sys

import klayout.db as db

top = os.environ["DESIGN_TOP"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()

# The SRAM views are abstracts with no layout
allow_empty = re.compile(r"fakeram.*")

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
# LEF paths are absolute, since the technology's own count from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell abstracts from the LEF give way to the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"ERROR: {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

stream.write(out_file)
print(f"wrote {out_file}: {stream.cells()} cells")
