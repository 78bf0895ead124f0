"""Read-back of the block's GDS against its abstract LEF."""

import re
import sys

import klayout.db as db

# ASAP7 GDS layers: drawing, pin label (datatype 2) and the die area
METAL_LAYERS = {"M4": 40, "M5": 50, "M8": 80, "M9": 90}
LABEL_DATATYPE = 2
DIE_AREA = (235, 0)
MACRO = "fakeram_256x128"
MACRO_COUNT = 6
TOLERANCE_UM = 0.001

gds_path, lef_path = sys.argv[1], sys.argv[2]
failures = 0


def verdict(ok, message):
    global failures
    print(f"readback gds: {'pass' if ok else 'FAIL'}: {message}")
    if not ok:
        failures += 1


# Abstract: size and the rectangles of each pin by layer
lef = open(lef_path).read()
macro = re.search(r"MACRO route_computer\b(.*?)END route_computer", lef, re.S)
if not macro:
    print(f"readback gds: FAIL: {lef_path} has no MACRO route_computer")
    sys.exit(1)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
lef_width, lef_height = float(size.group(1)), float(size.group(2))
pins = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", macro.group(1), re.S):
    rects = []
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
        if found:
            rects.append((layer, *map(float, found.groups())))
    pins[name] = rects
print(f"readback gds: abstract {lef_width:.3f} x {lef_height:.3f} um with {len(pins)} pins")

# GDS: the block's cell, its die area and its SRAM references
layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == ["route_computer"], f"top cells {tops}")
top = layout.cell("route_computer")
if top is None:
    sys.exit(1)

die_index = layout.find_layer(*DIE_AREA)
die = top.dbbox_per_layer(die_index) if die_index is not None else None
if die is None or die.empty():
    verdict(False, "no die area on layer 235/0")
else:
    verdict(
        abs(die.left) < TOLERANCE_UM and abs(die.bottom) < TOLERANCE_UM
        and abs(die.width() - lef_width) < TOLERANCE_UM and abs(die.height() - lef_height) < TOLERANCE_UM,
        f"die area {die.width():.3f} x {die.height():.3f} um from ({die.left:.3f}, {die.bottom:.3f}), "
        f"abstract {lef_width:.3f} x {lef_height:.3f} um",
    )
bounds = top.dbbox()
verdict(
    bounds.left > -TOLERANCE_UM and bounds.bottom > -TOLERANCE_UM
    and bounds.right < lef_width + TOLERANCE_UM and bounds.top < lef_height + TOLERANCE_UM,
    f"every shape inside the abstract: cell extent ({bounds.left:.3f}, {bounds.bottom:.3f}) to "
    f"({bounds.right:.3f}, {bounds.top:.3f})",
)

macro_cell = layout.cell(MACRO)
references = 0
if macro_cell is not None:
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == macro_cell.cell_index():
            references += 1
        iterator.next()
verdict(references == MACRO_COUNT, f"{references} references to {MACRO} (expected {MACRO_COUNT})")
if macro_cell is not None:
    print(f"readback gds: note: {MACRO} is {'an empty cell' if macro_cell.is_empty() else 'a cell with shapes'} in the GDS")

# Every abstract pin labelled on its layer, inside its rectangle
labels = {}
for layer, number in METAL_LAYERS.items():
    index = layout.find_layer(number, LABEL_DATATYPE)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((layer, text.x, text.y))
missing = []
for name, rects in pins.items():
    found = any(
        label_layer == layer and x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM
        for label_layer, x, y in labels.get(name, [])
        for layer, x0, y0, x1, y1 in rects
    )
    if not found:
        missing.append(name)
extra = sorted(set(labels) - set(pins))
verdict(not missing and not extra and len(pins) > 0,
        f"{len(pins) - len(missing)} of {len(pins)} abstract pins labelled in the GDS on their layer; "
        f"missing {missing[:8]}, labels without a pin {extra[:8]}")

if failures:
    print(f"readback gds: {failures} failed")
    sys.exit(1)
print("readback gds: PASS")
