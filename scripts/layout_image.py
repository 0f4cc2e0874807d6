import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, image_path = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
names = sorted(os.listdir(lef_dir))
lefs = [os.path.join(lef_dir, name) for name in names if name.startswith("asap7_tech")]
lefs += [os.path.join(lef_dir, name) for name in names
         if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]

# Cell sizes from the LEF files, so the picture needs no cell geometry
sizes = {}
for lef in lefs:
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_routing = False
options.lefdef_config = config
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()

with open(def_path) as handle:
    text = handle.read()
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placements = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# FLAT PICTURE
# One box for each instance, then the ports and the keep-outs of the top
# cell. The supply straps are left out, since they hide the cells.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placed")
layers = {}
colors = {
    "die": "#000000",
    "keep_out": "#b0b0b0",
    "memory": "#707070",
    "cell": "#3060c0",
    "scan_flop": "#20a040",
    "port_register": "#f08000",
    "tap": "#c0c0e0",
    "fill": "#e8e8f0",
    "port": "#d02020",
}
# Registers at the partition's ports, as the clock-tree stage names them
port_register = re.compile(r"^(word|rst_n_q|slice_index|cand_data)(\[|_|\$)")
for index, name in enumerate(colors):
    layers[name] = picture.layer(index + 1, 0, name)

canvas.shapes(layers["die"]).insert(top.bbox())
for name, cell_name, x, y, orientation in placements:
    width, height = sizes[cell_name]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units
    bottom = int(y) / units
    if cell_name.startswith("fake"):
        kind = "memory"
    elif cell_name.startswith("TAPCELL"):
        kind = "tap"
    elif cell_name.startswith(("FILLER", "DECAP")):
        kind = "fill"
    elif port_register.match(name.replace("\\", "")):
        kind = "port_register"
    elif cell_name.startswith("SDF"):
        kind = "scan_flop"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    target = {"M4.PIN": "port", "M5.PIN": "port", "PLACEMENT_BLK": "keep_out"}.get(info.name)
    if target:
        canvas.shapes(layers[target]).insert(top.shapes(layer_index))

view = lay.LayoutView()
view.set_config("drawing-workers", "0")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = picture.get_info(properties.layer_index()).name
    color = int(colors[name][1:], 16)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "die" else 0
    if name == "keep_out":
        properties.dither_pattern = 5
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
box = top.dbbox()
width = 640
height = int(width * box.height() / box.width())
view.save_image(image_path, width, height)
