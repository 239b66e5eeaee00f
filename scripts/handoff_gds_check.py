import argparse
import os
import re
import sys

import klayout.db as db

# LAYERS
TOP_METAL2, PIN, TEXT, FILL = 134, 2, 25, 22
EDGE_SEAL = (39, 0)


def result(faults, detail):
    if faults:
        print(f"FAIL gds {os.path.basename(args.gds)}: {detail}")
        for fault in faults[:10]:
            print(f"       {fault}")
        if len(faults) > 10:
            print(f"       ... {len(faults) - 10} more")
        sys.exit(1)
    print(f"PASS gds {os.path.basename(args.gds)}: {detail}")


def lef_macro(path):
    """Size and pin rectangles (um) of the LEF's macro zionsville."""
    with open(path) as file:
        text = file.read()
    macro = re.search(r"^MACRO zionsville\s*$(.*?)^END zionsville\s*$", text, re.M | re.S)
    if not macro:
        result([f"{path} has no macro zionsville"], "no LEF to compare")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        result([f"{path} gives no SIZE for zionsville"], "no LEF to compare")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "TopMetal2":
                pins.setdefault(name, []).append(db.DBox(*map(float, words[1:5])))
    if origin and tuple(map(float, origin.groups())) != (0.0, 0.0):
        result([f"{path} moves the origin of zionsville to {origin.group(1)} {origin.group(2)}"], "no LEF to compare")
    return (float(size.group(1)), float(size.group(2))), pins


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
args = parser.parse_args()

(width, height), pins = lef_macro(args.lef)
if not pins:
    result([f"{args.lef} has no pin on TopMetal2"], "no LEF pins to compare")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    result([f"cannot read {args.gds}: {error}"], "no layout")
faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["zionsville"]:
    result([f"top cells {tops}, not zionsville alone"], "no single top cell")
top = layout.top_cell()

# OUTLINE
box = top.dbbox()
outline = db.DBox(0, 0, width, height)
if max(abs(box.left - outline.left), abs(box.bottom - outline.bottom),
       abs(box.right - outline.right), abs(box.top - outline.top)) > 0.005:
    faults.append(f"layout spans {box}, the LEF's outline {outline}")


def shapes(layer, datatype, area=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if area is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_overlapping(index, area.to_itype(layout.dbu)))


# SEAL RING AND FILL
if shapes(*EDGE_SEAL).is_empty():
    faults.append("no seal ring (EdgeSeal)")
if shapes(TOP_METAL2, FILL).is_empty():
    faults.append("no TopMetal2 fill")

# PINS
# Every LEF pin lies under TopMetal2 pin shapes and carries its own label.
labels = {}
text_layer = layout.find_layer(TOP_METAL2, TEXT)
if text_layer is not None:
    for shape in top.shapes(text_layer).each():
        if shape.is_text():
            place = shape.text_dtrans.disp
            labels.setdefault(shape.text_string, []).append(db.DPoint(place.x, place.y))
rectangles = 0
for name, boxes in sorted(pins.items()):
    for pin in boxes:
        rectangles += 1
        uncovered = db.Region(pin.to_itype(layout.dbu)) - shapes(TOP_METAL2, PIN, pin)
        if not uncovered.is_empty():
            faults.append(f"{name}: LEF pin at {pin} is not all TopMetal2 pin in the layout")
        if not any(pin.contains(point) for point in labels.get(name, [])):
            faults.append(f"{name}: no label in the LEF pin at {pin}")

result(faults, f"top cell zionsville of {box.width():.2f} x {box.height():.2f} um, "
               f"{len(pins)} LEF pins on {rectangles} pads compared with the pin shapes and labels")
