import sys

import pya

# Every 800 um window at a 400 um step from the lower left corner, and a last row and column that end on the
# upper and right edges, as the kit's density deck places them. Drawn shapes and fill count together.
WINDOW = 800.0
STEP = 400.0
LAYERS = {
    "Activ": [(1, 0), (1, 22), (1, 20)],
    "GatPoly": [(5, 0), (5, 22)],
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)],
    "TopMetal2": [(134, 0), (134, 22)],
}


def starts(low, high):
    found = []
    position = low
    while position + WINDOW <= high + 1e-6:
        found.append(position)
        position += STEP
    if not found or found[-1] + WINDOW < high - 1e-6:
        found.append(max(low, high - WINDOW))
    return found


layout = pya.Layout()
layout.read(gds)  # noqa: F821, given by klayout -rd
top = layout.top_cell()
die = top.dbbox()
dbu = layout.dbu
columns, rows = starts(die.left, die.right), starts(die.bottom, die.top)
print(f"die {die.width():.2f} x {die.height():.2f} um, {len(columns) * len(rows)} windows of {WINDOW:.0f} um")
print(f"{'layer':10s} {'global':>8s} {'lowest':>8s} {'at':>18s} {'highest':>8s}")
for name, pairs in LAYERS.items():
    region = pya.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index))
    region.merge()
    total = region.area() * dbu * dbu / (die.width() * die.height())
    windows = []
    for x in columns:
        for y in rows:
            box = pya.DBox(x, y, min(x + WINDOW, die.right), min(y + WINDOW, die.top))
            windows.append((region.area(box.to_itype(dbu)) * dbu * dbu / (box.width() * box.height()), x, y))
    lowest, highest = min(windows), max(windows)
    print(f"{name:10s} {100 * total:7.2f}% {100 * lowest[0]:7.2f}% {f'({lowest[1]:.0f}, {lowest[2]:.0f})':>18s} "
          f"{100 * highest[0]:7.2f}%")
    for density, x, y in windows:
        print(f"  window {name} {x:.0f} {y:.0f} {100 * density:.2f}%")
sys.stdout.flush()
