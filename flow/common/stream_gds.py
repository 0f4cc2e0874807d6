import os
import re
import sys

import klayout.db as db

def_path, list_path, tech_path, gds_path, top_name, allow_empty = sys.argv[1:7]

kit_root = os.path.dirname(os.path.dirname(os.path.realpath(tech_path))) + os.sep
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
# The kit's cell layouts fill the emptied views. A hardened block's own GDS
# replaces its view and the cells it shares with the kit, so that nothing is
# drawn twice.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
# The block's via cells keep names of their own, since a DEF reader can give
# a different array the same name.
for path in gds_files:
    if os.path.realpath(path).startswith(kit_root):
        layout.read(path)
        continue
    block = db.Layout()
    block.read(path)
    prefix = os.path.splitext(os.path.basename(path))[0]
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{block.top_cell().name}_{cell.name}"
    renamed = f"{gds_path}.{prefix}.block.gds"
    block.write(renamed)
    layout.read(renamed, block_options)
    os.remove(renamed)

# BLOCK PLACEMENT
# The DEF reader flips a block by the bounding box of its foreign cell, which
# is still empty then, so a block in FS or another flipped orientation lands
# outside its place. Each flipped or turned block is placed again from the
# DEF.
sizes = {}
for path in lefs:
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        if re.search(r"CLASS BLOCK", body):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[name] = (float(width), float(height))

with open(def_path) as handle:
    def_text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
rotations = {"N": (0, False), "S": (2, False), "W": (1, False), "E": (3, False),
             "FN": (2, True), "FS": (0, True), "FW": (1, True), "FE": (3, True)}
# Each DEF placement as it should be, and as the reader makes it when it
# takes the block for an empty cell
expected = set()
naive = {}
for name, macro, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", def_text, re.M):
    if macro not in sizes:
        continue
    x = int(x) / units
    y = int(y) / units
    rotation, mirror = rotations[orient]
    width, height = sizes[macro]
    box = db.DTrans(rotation, mirror, 0, 0) * db.DBox(0, 0, width, height)
    place = db.DCplxTrans(db.DTrans(rotation, mirror, x - box.left, y - box.bottom))
    expected.add((macro, str(place)))
    naive[(macro, str(db.DCplxTrans(db.DTrans(rotation, mirror, x, y))))] = place

moved = 0
for instance in list(top.each_inst()):
    name = instance.cell.name
    if name not in sizes:
        continue
    key = (name, str(instance.dcplx_trans))
    if key in expected:
        continue
    if key not in naive:
        sys.exit(f"no DEF placement of {name} matches {instance.dcplx_trans}")
    instance.dcplx_trans = naive[key]
    moved += 1
print(f"blocks placed again from the DEF: {moved}")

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
