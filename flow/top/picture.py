import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, name) for name in sorted(os.listdir(kit)) if name.startswith("asap7sc7p5t_28_")]
lefs += [os.path.join(kit, "fakeram_256x64.lef"), os.environ["SLICE_LEF"]]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(f) for f in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = True
config.region_layer = "REGIONS"
config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
style = {
    "OUTLINE": ("#404040", 1),
    "PLACEMENT_BLK": ("#c04040", 9),
    "M9.BLK": ("#c04040", 1),
    "REGIONS": ("#2060ff", 5),
    "M4.PIN": ("#0000ff", 0),
    "M5.PIN": ("#0000ff", 0),
    "M9": ("#c0a0e0", 1),
}
view.clear_layers()
cell_view = view.cellview(index)
for info_index in cell_view.layout().layer_indexes():
    info = cell_view.layout().get_info(info_index)
    name = info.name or ""
    if name not in style:
        continue
    props = lay.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    color, pattern = style[name]
    props.frame_color = int(color[1:], 16)
    props.fill_color = int(color[1:], 16)
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

if len(sys.argv) > 3:
    view.zoom_box(db.DBox(*[float(v) for v in sys.argv[3].split(",")]))
else:
    view.zoom_fit()
view.save_image(png_file, 1280, 660)
