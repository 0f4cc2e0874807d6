import os
import re
import sys

import klayout.db as db

if len(sys.argv) == 4 and sys.argv[1] == "--check":
    check_only = True
    gds_in, def_path = sys.argv[2:4]
    gds_out = tech_path = None
elif len(sys.argv) == 5:
    check_only = False
    gds_in, def_path, tech_path, gds_out = sys.argv[1:5]
else:
    sys.exit("usage: top_gds.py IN.gds FINAL.def KIT.lyt OUT.gds | --check IN.gds FINAL.def")

# DIE AND NOTCH
# From the DEF that the GDS was streamed from: the die and the placement
# blockage that the floorplan puts in its northeast corner.
head = []
with open(def_path) as handle:
    for line in handle:
        if line.startswith("SPECIALNETS") or line.startswith("NETS"):
            break
        if not line.startswith("    - ") or "PLACEMENT" in line:
            head.append(line)
head = "".join(head)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
if die is None:
    sys.exit(f"{def_path}: no rectangular DIEAREA")
die_x0, die_y0, die_x1, die_y1 = (int(value) / units for value in die.groups())
corners = []
for box in re.findall(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head):
    x0, y0, x1, y1 = (int(value) / units for value in box)
    if x1 == die_x1 and y1 == die_y1:
        corners.append((x0, y0, x1, y1))
if len(corners) != 1:
    sys.exit(f"{def_path}: expected one placement blockage in the northeast corner, found {len(corners)}")
notch = db.DBox(*corners[0])
outline = db.DPolygon([db.DPoint(die_x0, die_y0), db.DPoint(die_x1, die_y0),
                       db.DPoint(die_x1, notch.bottom), db.DPoint(notch.left, notch.bottom),
                       db.DPoint(notch.left, die_y1), db.DPoint(die_x0, die_y1)])
print(f"die {die_x0:g} {die_y0:g} {die_x1:g} {die_y1:g}, notch {notch}")

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
if top.name != "htf_top":
    sys.exit(f"{gds_in}: top cell {top.name}, expected htf_top")
notch_box = notch.to_itype(layout.dbu)

if not check_only:
    # KIT LAYERS
    # The kit's layer properties name every layer of its cells, and its
    # technology maps the LEF and DEF layers, the outlines among them.
    with open(tech_path) as handle:
        tech = handle.read()
    layer_map = dict((name, (int(layer), int(datatype))) for name, layer, datatype in
                     re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", tech))
    properties = re.search(r"<layer-properties_file>(.+?)</layer-properties_file>", tech).group(1)
    with open(os.path.join(os.path.dirname(tech_path), properties)) as handle:
        kit_layers = {tuple(map(int, pair)) for pair in re.findall(r"<source>(\d+)/(\d+)@", handle.read())}
    boundary = layer_map["BOUNDARY"]
    die_area = layer_map["DIEAREA"]
    kit_layers |= set(layer_map.values())

    # The DEF reader writes the notch's placement blockage onto a layer
    # number of its own choice, outside the kit's map. Such shapes of the
    # top cell are dropped, since they mean nothing to another reader.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if (info.layer, info.datatype) not in kit_layers and not shapes.is_empty():
            print(f"dropped from the top cell: {shapes.size()} shapes on {info.layer}/{info.datatype}, not a layer of the kit")
            shapes.clear()

    # OUTLINE
    # The die outline of the DEF reader is the full rectangle. It becomes
    # the L, and the L is added on the kit's boundary layer.
    die_index = layout.layer(*die_area)
    removed = top.shapes(die_index).size()
    top.shapes(die_index).clear()
    top.shapes(die_index).insert(outline)
    top.shapes(layout.layer(*boundary)).insert(outline)
    print(f"outline: {removed} shapes on {die_area[0]}/{die_area[1]} replaced by the L, "
          f"the L added on {boundary[0]}/{boundary[1]}")

# NOTCH CHECK
# No shape of any cell and layer may have area in the notch; shapes on its
# edge, such as the track output pins, have none there.
notch_region = db.Region(notch_box)
failures = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, notch_box, True))
    inside = shapes & notch_region
    if not inside.is_empty():
        failures.append(f"{info.layer}/{info.datatype}: {inside.count()} shapes in the notch, "
                        f"{inside.area() * layout.dbu ** 2:.1f} um2 within {inside.bbox().to_dtype(layout.dbu)}")
    labels = db.RecursiveShapeIterator(layout, top, index, notch_box, False)
    labels.shape_flags = db.Shapes.STexts
    while not labels.at_end():
        text = labels.shape().text
        point = labels.trans() * db.Point(text.x, text.y)
        if notch_box.left < point.x < notch_box.right and notch_box.bottom < point.y < notch_box.top:
            failures.append(f"{info.layer}/{info.datatype}: label {text.string} in the notch")
        labels.next()
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"PASS: no shape of {gds_in if check_only else gds_out} in the notch {notch}")

if not check_only:
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(gds_out + ".new", options)
    os.replace(gds_out + ".new", gds_out)
