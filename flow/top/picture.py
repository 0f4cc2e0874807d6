import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, image_path = sys.argv[1], sys.argv[2]
image_width = int(sys.argv[3]) if len(sys.argv) > 3 else 1280
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, name) for name in sorted(os.listdir(kit)) if name.startswith("asap7sc7p5t_28_")]
lefs += [os.path.join(kit, "fakeram_256x64.lef"), os.environ["SLICE_LEF"]]

# Cell sizes from the LEF files, so the picture needs no cell geometry
sizes = {}
for lef in lefs:
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# Signal routing only: the supply grid is left out, so that the partitions,
# the memories, the stations and the buses can be seen.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(f) for f in lefs]
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config = config
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()

with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placements = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components)

# PICTURE LAYERS
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("htf_top")
colors = {
    "die": "#000000",
    "notch": "#c04040",
    "partition": "#e4dcf4",
    "cell": "#b8b8c8",
    "route_m4_m5": "#70a0d0",
    "route_m6_m7": "#d09050",
    "memory": "#2040e0",
    "station": "#e02020",
    "port": "#008000",
}
layers = {}
for index, name in enumerate(colors):
    layers[name] = picture.layer(index + 1, 0, name)

# Station registers of the vote and candidate buses, as the bus plan names them
station_pattern = re.compile(r"u_(vote_first|vote_second|vote_hub|cand_first|cand_second)\.|"
                             r"u_merge\.input_slot|u_precompute\.launch")

canvas.shapes(layers["die"]).insert(top.bbox())
for name, cell_name, x, y, orientation in placements:
    if cell_name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[cell_name]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units
    bottom = int(y) / units
    if cell_name == "htf_slice":
        kind = "partition"
    elif cell_name.startswith("fake"):
        kind = "memory"
    elif station_pattern.search(name.replace("\\", "")):
        kind = "station"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))

for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    target = {"M4": "route_m4_m5", "M5": "route_m4_m5", "M6": "route_m6_m7", "M7": "route_m6_m7",
              "M4.PIN": "port", "M5.PIN": "port", "PLACEMENT_BLK": "notch"}.get(info.name)
    if target:
        canvas.shapes(layers[target]).insert(top.shapes(layer_index))

# DRAWING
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
    properties.dither_pattern = {"die": 1, "notch": 5, "route_m4_m5": 1, "route_m6_m7": 1}.get(name, 0)
    if name == "partition":
        properties.frame_color = 0x6040a0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
box = top.dbbox()
image_height = int(image_width * box.height() / box.width())
view.save_image(image_path, image_width, image_height)
