import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A GDS label must lie within this distance of a LEF shape of its own pin
# on the same layer. Labels are written at the centre of the pin shape, so
# any real offset is an error. Neighbouring pins must stand more than twice
# as far apart, which the check confirms, so that a label is never taken for
# its neighbour's.
LABEL_DISTANCE_UM = 0.05
SUPPLY_PINS = ("VDD", "VSS")

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--pg-netlist", required=True)
parser.add_argument("--tech", required=True)
arguments = parser.parse_args()

failures = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# LEF
# Only the statements of an abstract are known. Any other line stops the
# check, so that a pin or shape written in an unexpected form is never
# skipped.
def read_lef(path, design):
    pins = {}
    blockages = {}
    size = None
    stack = []
    pin = None
    layer = None
    with open(path) as handle:
        lines = handle.readlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        context = stack[-1] if stack else "LIBRARY"
        where = f"{path}:{number}"
        if context == "LIBRARY":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                continue
            if keyword == "UNITS":
                stack.append("UNITS")
                continue
            if keyword == "MACRO" and len(words) == 2:
                if words[1] != design:
                    fail(f"{where}: macro {words[1]}, expected {design}")
                stack.append("MACRO")
                continue
            if line == "END LIBRARY":
                stack.append("DONE")
                continue
        elif context == "UNITS":
            if keyword == "DATABASE" and line.endswith(";"):
                continue
            if line == "END UNITS":
                stack.pop()
                continue
        elif context == "MACRO":
            if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and line.endswith(";"):
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if pin["name"] in pins:
                    fail(f"{where}: pin {pin['name']} given twice")
                stack.append("PIN")
                continue
            if keyword == "OBS" and len(words) == 1:
                stack.append("OBS")
                layer = None
                continue
            if line == f"END {design}":
                stack.pop()
                continue
        elif context == "PIN":
            if keyword == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
                continue
            if keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if keyword == "SHAPE" and len(words) == 2:
                continue
            if keyword == "PORT" and len(words) == 1:
                stack.append("PORT")
                layer = None
                continue
            if line == f"END {pin['name']}":
                pins[pin["name"]] = pin
                stack.pop()
                continue
        elif context in ("PORT", "OBS"):
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if keyword in ("RECT", "POLYGON") and layer and line.endswith(";"):
                values = [float(value) for value in words[1:]]
                if keyword == "RECT" and len(values) == 4:
                    shape = db.DPolygon(db.DBox(*values))
                elif keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                    shape = db.DPolygon([db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)])
                else:
                    fail(f"{where}: unparsed shape: {line}")
                if context == "PORT":
                    pin["shapes"].append((layer, shape))
                else:
                    blockages.setdefault(layer, []).append(shape)
                continue
            if line == "END":
                stack.pop()
                continue
        fail(f"{where}: unparsed line: {line}")
    if stack != ["DONE"]:
        fail(f"{path}: ends inside {stack[-1] if stack else 'the library'}")
    if size is None:
        fail(f"{path}: macro {design} has no SIZE")
    return pins, blockages, size


pins, blockages, size = read_lef(arguments.lef, arguments.design)
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
for name, pin in pins.items():
    if not pin["shapes"]:
        failures.append(f"LEF pin {name} has no shape")
    if pin["direction"] is None:
        failures.append(f"LEF pin {name} has no direction")
print(f"LEF: {len(signal_pins)} signal pins, supply pins {sorted(set(pins) - set(signal_pins))}, "
      f"size {size[0]:g} x {size[1]:g}, blockages on {sorted(blockages)}")
if not signal_pins:
    fail(f"{arguments.lef}: no signal pin")


# NETLISTS
# Port declarations of the design's module, one entry a bit
def read_ports(path, design):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"module {re.escape(design)}[ (]", line) is not None
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", line)
            if found:
                direction, msb, lsb, name = found.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*endmodule", line):
                break
    if not inside:
        fail(f"{path}: no module {design}")
    if not ports:
        fail(f"{path}: module {design} declares no port")
    return ports


ports = read_ports(arguments.netlist, arguments.design)
pg_ports = read_ports(arguments.pg_netlist, arguments.design)
print(f"netlist: {len(ports)} port bits; netlist with supplies: {len(pg_ports)}")

for name in SUPPLY_PINS:
    if name in ports:
        failures.append(f"supply {name} is a port of {arguments.netlist}")
    if pg_ports.get(name) not in ("inout", "input"):
        failures.append(f"supply {name} is no input or inout port of {arguments.pg_netlist}")
    if name not in pins:
        failures.append(f"supply {name} has no pin in the LEF")
    elif pins[name]["use"] != ("POWER" if name == "VDD" else "GROUND"):
        failures.append(f"supply {name} is USE {pins[name]['use']} in the LEF")
pg_signals = {name: direction for name, direction in pg_ports.items() if name not in SUPPLY_PINS}
if pg_signals != ports:
    differing = sorted(set(pg_signals.items()) ^ set(ports.items()))
    failures.append(f"the netlists with and without supplies differ in {len(differing)} ports, first {differing[:3]}")


# GDS
# Label layers from the kit's layer map: text on NAME.LABEL or NAME.PIN
# names a pin on metal NAME.
technology = ElementTree.parse(arguments.tech)
layer_map = technology.findtext("reader-options/lefdef/layer-map")
if not layer_map:
    fail(f"{arguments.tech}: no LEF/DEF layer map")
label_layers = {}
for name, layer, datatype in re.findall(r"'(\w+)\.(?:LABEL|PIN) : (\d+)/(\d+)'", layer_map):
    label_layers[(int(layer), int(datatype))] = name
boundary_layer = re.search(r"'BOUNDARY : (\d+)/(\d+)'", layer_map)
if not label_layers or not boundary_layer:
    fail(f"{arguments.tech}: no label or boundary layer in the layer map")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.design)
if top is None:
    fail(f"{arguments.gds}: no cell {arguments.design}")
labels = []
boundary = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key == tuple(int(value) for value in boundary_layer.groups()):
        boundary.insert(top.shapes(index))
    if key not in label_layers:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        position = shape.text_dpos
        labels.append((shape.text_string, label_layers[key], db.DPoint(position.x, position.y)))
print(f"GDS: {len(labels)} labels in {arguments.design}")
if not labels:
    fail(f"{arguments.gds}: no label on a pin or label layer")


# NAMES
def compare_names(first_name, first, second_name, second):
    missing = sorted(set(first) - set(second))
    extra = sorted(set(second) - set(first))
    if missing:
        failures.append(f"{len(missing)} of the {first_name} missing in the {second_name}: {' '.join(missing[:5])}")
    if extra:
        failures.append(f"{len(extra)} of the {second_name} missing in the {first_name}: {' '.join(extra[:5])}")


label_names = {text for text, layer, position in labels}
compare_names("LEF signal pins", signal_pins, "netlist ports", ports)
compare_names("LEF pins", pins, "GDS labels", label_names)
for name, pin in signal_pins.items():
    direction = ports.get(name)
    if direction and pin["direction"] != direction.upper():
        failures.append(f"pin {name} is {pin['direction']} in the LEF and {direction} in the netlist")


# POSITIONS
def distance(point, polygon):
    if polygon.inside(point):
        return 0.0
    nearest = None
    for edge in polygon.each_edge():
        length = edge.length()
        along = 0.0
        if length > 0:
            along = ((point.x - edge.p1.x) * edge.dx() + (point.y - edge.p1.y) * edge.dy()) / length ** 2
        along = min(1.0, max(0.0, along))
        foot = db.DPoint(edge.p1.x + along * edge.dx(), edge.p1.y + along * edge.dy())
        nearest = point.distance(foot) if nearest is None else min(nearest, point.distance(foot))
    return nearest


worst = 0.0
labelled = set()
for text, layer, position in labels:
    shapes = [shape for shape_layer, shape in pins.get(text, {"shapes": []})["shapes"] if shape_layer == layer]
    if not shapes:
        if text in pins:
            failures.append(f"label {text} on {layer} at {position}: the LEF pin has no shape on {layer}")
        continue
    offset = min(distance(position, shape) for shape in shapes)
    worst = max(worst, offset)
    if offset > LABEL_DISTANCE_UM:
        failures.append(f"label {text} on {layer} at {position} is {offset:.3f} um from its LEF pin")
    else:
        labelled.add(text)
for name in sorted(set(pins) - labelled):
    if name in label_names:
        failures.append(f"no label of pin {name} lies on its LEF shape")

# Pins on one layer must stand further apart than twice the distance.
spacing = None
for layer in {shape_layer for pin in signal_pins.values() for shape_layer, shape in pin["shapes"]}:
    boxes = sorted((shape.bbox(), name) for name, pin in signal_pins.items()
                   for shape_layer, shape in pin["shapes"] if shape_layer == layer)
    for (box, name), (next_box, next_name) in zip(boxes, boxes[1:]):
        if name == next_name:
            continue
        gap = max(next_box.left - box.right, next_box.bottom - box.top, box.left - next_box.right,
                  box.bottom - next_box.top)
        spacing = gap if spacing is None else min(spacing, gap)
if spacing is None:
    fail(f"{arguments.lef}: no two signal pins on one layer to measure their spacing")
print(f"positions: worst label {worst:.3f} um from its LEF pin (allowed {LABEL_DISTANCE_UM} um), "
      f"closest signal pins {spacing:.3f} um apart")
if spacing <= 2 * LABEL_DISTANCE_UM:
    failures.append(f"signal pins {spacing:.3f} um apart, too close for a label distance of {LABEL_DISTANCE_UM} um")


# OUTLINE
# The blockages of the abstract must cover the GDS boundary exactly, and the
# abstract's size is the boundary's extent.
dbu = layout.dbu
if boundary.is_empty():
    failures.append(f"{arguments.gds}: no boundary shape")
else:
    extent = boundary.bbox().to_dtype(dbu)
    if abs(extent.left) > 1e-3 or abs(extent.bottom) > 1e-3 or \
            abs(extent.width() - size[0]) > 1e-3 or abs(extent.height() - size[1]) > 1e-3:
        failures.append(f"GDS boundary {extent} differs from the LEF size {size[0]:g} x {size[1]:g}")
    for layer, shapes in sorted(blockages.items()):
        region = db.Region()
        for shape in shapes:
            region.insert(shape.to_itype(dbu))
        if not (region ^ boundary).is_empty():
            failures.append(f"LEF blockage on {layer} differs from the GDS boundary")
    corners = [polygon.num_points_hull() for polygon in boundary.merged().each()]
    print(f"outline: {len(corners)} boundary polygon with {corners} corners, "
          f"equal to the LEF blockages on {len(blockages)} layers")

if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)
print(f"PASS: {len(signal_pins)} signal pins and {len(SUPPLY_PINS)} supplies agree in the LEF, GDS and netlists")
