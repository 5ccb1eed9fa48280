# Metal and front-end density of the hand-off GDS, over the die and in 800 um windows
# Run as: klayout -b -r scripts/views_density.py -rd gds=FILE -rd report=FILE

import sys

import pya

# name, GDS layer, drawing datatype, least and most global density in % (the kit's density rules)
layers = [
    ("Activ", 1, 35, 55),
    ("GatPoly", 5, 15, None),
    ("Metal1", 8, 35, 60),
    ("Metal2", 10, 35, 60),
    ("Metal3", 30, 35, 60),
    ("Metal4", 50, 35, 60),
    ("Metal5", 67, 35, 60),
    ("TopMetal1", 126, 25, 70),
    ("TopMetal2", 134, 25, 70),
]
window = 800.0
step = 400.0

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()
if die.width() <= 0:
    print(f"FAIL: {gds} is empty")
    sys.exit(1)


def starts(length):
    if length <= window:
        return [0.0]
    points = []
    start = 0.0
    while start + window < length:
        points.append(start)
        start += step
    points.append(length - window)
    return points


boxes = [pya.DBox(die.left + x, die.bottom + y, min(die.left + x + window, die.right), min(die.bottom + y + window, die.top))
         for x in starts(die.width()) for y in starts(die.height())]

store = pya.DeepShapeStore()
lines = [f"density of {top.name}, die {die.width():.2f} x {die.height():.2f} um, "
         f"{len(boxes)} windows of {window:.0f} um at a {step:.0f} um step",
         f"{'layer':<10} {'global %':>9} {'windows %':>15} {'rule %':>9}"]
for name, number, least, most in layers:
    index = layout.find_layer(number, 0)
    region = pya.Region(top.begin_shapes_rec(index), store) if index is not None else pya.Region()
    region.merge()
    area = region.area() * layout.dbu ** 2
    total = 100.0 * area / (die.width() * die.height())
    windows = []
    for box in boxes:
        part = region & pya.Region(box.to_itype(layout.dbu))
        windows.append(100.0 * part.area() * layout.dbu ** 2 / (box.width() * box.height()))
    rule = f"{least}-{most}" if most else f">{least}"
    lines.append(f"{name:<10} {total:9.1f} {min(windows):7.1f} to {max(windows):5.1f} {rule:>9}")

with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
