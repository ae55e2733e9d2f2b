import csv
import os
import re
import sys
import klayout.db as db

tolerance = float(os.environ["PINS_TOLERANCE_NM"]) / 1000
differences = []


def near(a, b):
    return abs(a - b) <= tolerance + 1e-9


def same_shape(a, b):
    points_a = list(a.each_point_hull())
    points_b = list(b.each_point_hull())
    if len(points_a) != len(points_b):
        return False
    return all(near(p.x, q.x) and near(p.y, q.y) for p, q in zip(points_a, points_b))


def fail(message):
    print(f"FAIL pins: {message}")
    sys.exit(1)


# LEF ABSTRACT
# Every line inside a pin must be understood, since a port in a form not read here (a via, a mask) would go
# uncompared.
lef = {}
size = None
foreign = None
pin = None
port_layer = None
in_obstruction = False
with open(os.environ["PINS_LEF"]) as handle:
    for number, line in enumerate(handle, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if in_obstruction:
            in_obstruction = keyword != "END"
        elif pin is None:
            if keyword == "PIN":
                pin = lef.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                pin["name"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "FOREIGN":
                foreign = words[1]
                if len(words) > 2 and (float(words[2]) != 0 or float(words[3]) != 0):
                    fail(f"LEF line {number}: FOREIGN offset is not read: {line.strip()}")
            elif keyword == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                fail(f"LEF line {number}: ORIGIN is not read: {line.strip()}")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            port_layer = None
        elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
            pass
        elif keyword == "LAYER" and len(words) == 2:
            port_layer = words[1]
        elif keyword == "RECT" and port_layer and len(words) == 5:
            x1, y1, x2, y2 = map(float, words[1:])
            pin["shapes"].append((port_layer, db.DPolygon(db.DBox(x1, y1, x2, y2))))
        elif keyword == "POLYGON" and port_layer and len(words) >= 7 and len(words) % 2 == 1:
            values = list(map(float, words[1:]))
            points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            pin["shapes"].append((port_layer, db.DPolygon(points)))
        elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
            pin = None
        elif keyword != "END":
            fail(f"LEF line {number} not understood: {line.strip()}")
if size is None or not lef:
    fail(f"{os.environ['PINS_LEF']} has no macro size or no pins")
width, height = size


def edge_of(box):
    if box.left <= tolerance:
        return "west"
    if box.right >= width - tolerance:
        return "east"
    if box.bottom <= tolerance:
        return "south"
    if box.top >= height - tolerance:
        return "north"
    return "core"


# GDS LAYER MAP
# The map of the platform's technology file is the one that flow/gds.py streamed with.
with open(f"{os.environ['PLATFORM_DIR']}/KLayout/asap7.lyt") as handle:
    technology = handle.read()
layer_map = re.findall(r"'(M\d+)\.(PIN|LABEL) : (\d+)/(\d+)'", technology)
outline_layer = re.search(r"'DIEAREA : (\d+)/(\d+)'", technology)
pin_layers = {}
label_layers = {}
for metal, purpose, layer, datatype in layer_map:
    (pin_layers if purpose == "PIN" else label_layers)[(int(layer), int(datatype))] = metal
if not pin_layers or not label_layers or not outline_layer:
    fail("no metal pin, label or die area layers in the platform's layer map")

# GDS PINS
# The DEF reader gives every pin shape its net name as GDS property 1, and every pin a text label with the pin name.
# For a port of the top cell the two are the same.
layout = db.Layout()
layout.read(os.environ["PINS_GDS"])
top = layout.top_cell()
if top.name != foreign:
    differences.append(f"GDS top cell {top.name}, LEF foreign cell {foreign}")
outline = layout.find_layer(int(outline_layer[1]), int(outline_layer[2]))
outline_box = top.dbbox_per_layer(outline) if outline is not None else db.DBox()
if outline is None or outline_box != db.DBox(0, 0, width, height):
    differences.append(f"GDS die outline {outline_box}, LEF size {width} by {height}")

gds = {}
unnamed = []
labels = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    for shape in top.shapes(index).each():
        if key in pin_layers and not shape.is_text():
            name = shape.property(1)
            if name is None:
                unnamed.append(f"unnamed GDS pin shape {shape.dpolygon} on {pin_layers[key]}")
            else:
                gds.setdefault(name, []).append((pin_layers[key], shape.dpolygon))
        elif key in label_layers and shape.is_text():
            labels.append((shape.text_string, label_layers[key], shape.text_dpos))
if not gds:
    fail(f"{os.environ['PINS_GDS']} has no named pin shapes on the layer map's pin layers ({len(unnamed)} unnamed)")
differences += unnamed

for name, layer, position in labels:
    if not any(layer == shape_layer and polygon.inside(position) for shape_layer, polygon in gds.get(name, [])):
        differences.append(f"GDS label {name} on {layer} at {position} is on no pin shape of its name")
for name, shapes in gds.items():
    for layer in sorted({shape_layer for shape_layer, _ in shapes}):
        if not any(text == name and text_layer == layer for text, text_layer, _ in labels):
            differences.append(f"GDS pin {name} has no label on {layer}")

# LEF AGAINST GDS
for name in sorted(set(lef) | set(gds)):
    if name not in gds:
        differences.append(f"pin {name} in the LEF, missing in the GDS")
        continue
    if name not in lef:
        differences.append(f"pin {name} in the GDS, missing in the LEF")
        continue
    unmatched = list(gds[name])
    for layer, polygon in lef[name]["shapes"]:
        match = next((item for item in unmatched if item[0] == layer and same_shape(item[1], polygon)), None)
        if match:
            unmatched.remove(match)
        else:
            differences.append(f"pin {name} LEF shape {layer} {polygon} not in the GDS")
    for layer, polygon in unmatched:
        differences.append(f"pin {name} GDS shape {layer} {polygon} not in the LEF")

# LEF AGAINST PIN ORDER
# The pin-order view lists the signal pins alone, one row per shape, at the centre of the shape rounded to 1 nm.
rows = []
with open(os.environ["PINS_CSV"], newline="") as handle:
    reader = csv.DictReader(handle)
    columns = ["edge", "order", "pin", "direction", "layer", "x_um", "y_um"]
    if reader.fieldnames != columns:
        fail(f"pin-order header {reader.fieldnames}, expected {columns}")
    for row in reader:
        try:
            row["order"] = int(row["order"])
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
        except ValueError:
            fail(f"pin-order line {reader.line_num} not understood: {row}")
        rows.append(row)

signal_pins = {name for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
listed = {}
for row in rows:
    listed.setdefault(row["pin"], []).append(row)
for name in sorted(signal_pins - set(listed)):
    differences.append(f"pin {name} in the LEF, missing in the pin-order view")
for name in sorted(set(listed) - signal_pins):
    differences.append(f"pin {name} in the pin-order view, not a signal pin of the LEF")
for name in sorted(signal_pins & set(listed)):
    shapes = list(lef[name]["shapes"])
    if len(listed[name]) != len(shapes):
        differences.append(f"pin {name} has {len(listed[name])} pin-order rows and {len(shapes)} LEF shapes")
    for row in listed[name]:
        centre = db.DPoint(row["x_um"], row["y_um"])
        match = next((item for item in shapes if near(item[1].bbox().center().x, centre.x)
                      and near(item[1].bbox().center().y, centre.y)), None)
        if match is None:
            differences.append(f"pin {name} pin-order position {row['x_um']:.3f},{row['y_um']:.3f} is at no LEF shape")
            continue
        shapes.remove(match)
        layer, polygon = match
        lef_edge = edge_of(polygon.bbox())
        if (row["layer"], row["edge"], row["direction"]) != (layer, lef_edge, lef[name]["direction"]):
            differences.append(f"pin {name} pin-order {row['layer']} {row['edge']} {row['direction']}, "
                               f"LEF {layer} {lef_edge} {lef[name]['direction']}")

# A neighbour reads its edge from south to north, or from west to east on the south and north edges.
for edge in ("west", "east", "south", "north"):
    on_edge = [row for row in rows if row["edge"] == edge]
    axis = "x_um" if edge in ("south", "north") else "y_um"
    if [row["order"] for row in on_edge] != list(range(1, len(on_edge) + 1)):
        differences.append(f"pin-order {edge} edge is not numbered 1 to {len(on_edge)} in file order")
    for before, after in zip(on_edge, on_edge[1:]):
        if after[axis] < before[axis]:
            differences.append(f"pin-order {edge} {after['order']} {after['pin']} lies before {before['pin']}")

# COUNTS
counts = {}
for source, pins in (("LEF", {name: pin["shapes"] for name, pin in lef.items()}), ("GDS", gds)):
    for name, shapes in pins.items():
        for layer in {layer for layer, _ in shapes}:
            boxes = [polygon.bbox() for shape_layer, polygon in shapes if shape_layer == layer]
            edge = edge_of(boxes[0])
            entry = counts.setdefault((edge, layer), {"LEF": 0, "GDS": 0, "CSV": 0, "shapes": 0})
            entry[source] += 1
            if source == "LEF":
                entry["shapes"] += len(boxes)
for row in rows:
    counts.setdefault((row["edge"], row["layer"]), {"LEF": 0, "GDS": 0, "CSV": 0, "shapes": 0})["CSV"] += 1

edges = ["west", "east", "south", "north", "core"]
print(f"{'edge':6} {'layer':6} {'LEF':>5} {'GDS':>5} {'CSV':>5} {'shapes':>7}")
for edge, layer in sorted(counts, key=lambda key: (edges.index(key[0]) if key[0] in edges else 9, key)):
    entry = counts[(edge, layer)]
    print(f"{edge:6} {layer:6} {entry['LEF']:5d} {entry['GDS']:5d} {entry['CSV']:5d} {entry['shapes']:7d}")
print(f"Supply pins ({', '.join(sorted(set(lef) - signal_pins))}) are compared between the LEF and the GDS only.")

# VERDICT
if differences:
    for difference in differences[:20]:
        print(f"  {difference}")
    fail(f"{len(differences)} differences between the LEF, the GDS and the pin-order view, first listed above")
print(f"PASS pins: {len(lef)} LEF pins ({sum(len(pin['shapes']) for pin in lef.values())} shapes) match the GDS "
      f"and the pin-order view within {tolerance * 1000:g} nm")
