import re
import sys

import klayout.db as db

def_path, list_path, tech_path, gds_path, top_name, allow_empty = sys.argv[1:7]

lefs = []
gds_files = []
with open(list_path) as handle:
    for line in handle:
        kind, path = line.split()
        (lefs if kind == "lef" else gds_files).append(path)

# DEF WITH THE KIT'S LEF
# The kit's technology file gives the layer map. Its LEF paths are relative to
# the DEF's folder, so they are replaced by the full paths.
technology = db.Technology()
technology.load(tech_path)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_path}")

# CELL LAYOUTS
# LEF views are emptied and filled again from the kit's GDS. The vias that
# the DEF reader made keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Only the top cell's tree is written.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

errors = 0
allowed = re.compile(allow_empty)
for cell in output.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1

output.write(gds_path)
print(f"{gds_path}: {output.cells()} cells")
sys.exit(1 if errors else 0)
