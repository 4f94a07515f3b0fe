"""GDS of sas_former read back against its LEF abstract"""

import argparse
import re
import sys

import klayout.db as db


def read_lef_macro(path):
    """Name, FOREIGN name, SIZE and pin rectangles by layer of the first macro in a LEF file."""
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ").split()
    macro = None
    pins = {}
    pin = None
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO" and macro is None:
            macro = {"name": tokens[index + 1], "foreign": None, "size": None, "origin": (0.0, 0.0)}
            index += 2
        elif macro is None:
            index += 1
        elif token == "FOREIGN" and pin is None:
            macro["foreign"] = tokens[index + 1]
            index += 2
        elif token == "ORIGIN" and pin is None:
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index += 3
        elif token == "SIZE" and pin is None:
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
        elif token == "PIN":
            pin = tokens[index + 1]
            pins[pin] = []
            index += 2
        elif token == "END" and pin is not None and tokens[index + 1] == pin:
            pin = None
            index += 2
        elif token == "LAYER" and pin is not None:
            layer = tokens[index + 1]
            index += 2
        elif token == "RECT" and pin is not None:
            values = [float(value) for value in tokens[index + 1:index + 5]]
            pins[pin].append((layer, db.DBox(*values)))
            index += 5
        elif token == "POLYGON" and pin is not None:
            sys.exit(f"{path}: pin {pin} has a polygon, which this read-back does not compare")
        elif token == "END" and tokens[index + 1] == macro["name"]:
            break
        else:
            index += 1
    if macro is None or macro["size"] is None:
        sys.exit(f"{path} holds no macro with a SIZE")
    macro["pins"] = pins
    return macro


def read_layer_map(path):
    """GDS layer and datatype of each routing layer's pin shapes and of its pin names, from the kit's map."""
    shapes = {}
    labels = {}
    outline = None
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = fields
        key = (int(layer), int(datatype))
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes.split("/")[0]] = key
        elif name == "DIEAREA":
            outline = key
        elif purposes.split(",") == ["PIN", "LEFPIN"]:
            shapes[name] = key
    return shapes, labels, outline


arguments = argparse.ArgumentParser(description=__doc__)
arguments.add_argument("--lef", required=True)
arguments.add_argument("--gds", required=True)
arguments.add_argument("--map", required=True, help="the kit's layer map of DEF and LEF to GDS")
options = arguments.parse_args()

macro = read_lef_macro(options.lef)
pin_layers, label_layers, outline_layer = read_layer_map(options.map)
layout = db.Layout()
layout.read(options.gds)
failures = []

# Top cell
top_names = [cell.name for cell in layout.top_cells()]
print(f"Top cells of the GDS: {' '.join(top_names)}; LEF macro {macro['name']}, FOREIGN {macro['foreign']}")
if top_names != [macro["name"]] or macro["foreign"] != macro["name"]:
    failures.append(f"the GDS has top cells {top_names}, the LEF has macro {macro['name']} with FOREIGN {macro['foreign']}")
top = layout.cell(macro["name"]) or layout.top_cells()[0]

# Outline
# The die area is on its own layer of the map, and every shape of the layout must lie inside it.
width, height = macro["size"]
lef_outline = db.DBox(-macro["origin"][0], -macro["origin"][1], width - macro["origin"][0], height - macro["origin"][1])
# Shapes are compared in database units, so that LEF and GDS coordinates match exactly.
lef_outline_box = lef_outline.to_itype(layout.dbu)
die_shapes = [shape.bbox() for shape in top.shapes(layout.layer(*outline_layer)).each()]
bounding_box = top.bbox()
die_text = " ".join(str(box.to_dtype(layout.dbu)) for box in die_shapes)
print(f"Outline: LEF SIZE {width:g} x {height:g} um, GDS die area {die_text}, GDS extent {top.dbbox()}")
if die_shapes != [lef_outline_box]:
    failures.append(f"the die area of the GDS is {die_text}, the LEF outline {lef_outline}")
if not bounding_box.inside(lef_outline_box):
    failures.append(f"the GDS extends to {top.dbbox()}, outside the LEF outline {lef_outline}")

# Pin shapes and labels
labels = {}
for layer_name, key in label_layers.items():
    for shape in top.shapes(layout.layer(*key)).each(db.Shapes.STexts):
        labels.setdefault(shape.text_string, []).append((layer_name, shape.text_dpos))
pin_boxes = {}
for layer_name, key in pin_layers.items():
    pin_boxes[layer_name] = {shape.bbox() for shape in top.shapes(layout.layer(*key)).each()}
rectangle_count = 0
for name, rectangles in macro["pins"].items():
    for layer_name, box in rectangles:
        rectangle_count += 1
        if box.to_itype(layout.dbu) not in pin_boxes.get(layer_name, ()):
            failures.append(f"LEF pin {name} has no pin shape at {box} on {layer_name} in the GDS")
    if name not in labels:
        failures.append(f"LEF pin {name} has no label in the GDS")
        continue
    for layer_name, position in labels[name]:
        if not any(layer_name == pin_layer and box.contains(position) for pin_layer, box in rectangles):
            failures.append(f"label {name} at {position} on {layer_name} lies on no LEF shape of its pin")
for name in sorted(set(labels) - set(macro["pins"])):
    failures.append(f"GDS label {name} names no LEF pin")
label_count = sum(len(places) for places in labels.values())
print(f"Pins: {len(macro['pins'])} in the LEF with {rectangle_count} rectangles, "
      f"{len(labels)} names in {label_count} labels in the GDS")

for failure in failures[:40]:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"Read-back of {options.gds}: {len(failures)} failed")
print(f"Read-back of {options.gds}: passed")
