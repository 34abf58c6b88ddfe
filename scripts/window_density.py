import sys
import time

import pya

# DRAWN DENSITY BY WINDOW
# Each metal layer's density in the density check's 800 um windows (scripts/density_windows.py), for the
# fill's window floor (flow/fill.tcl), measured on a GDS before fill. The areas are taken on a 20 um grid of
# tiles by KLayout's tiling processor, and a window sums the tiles whose lower left corner lies in it, so
# its edges stand within 20 um of the check's. Output lines are those of the check:
# "  window LAYER X Y DENSITY%".
WINDOW = 800.0
STEP = 400.0
TILE = 20.0
LAYERS = {
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)],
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


class Tiles(pya.TileOutputReceiver):
    def __init__(self):
        self.area = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area[(ix, iy)] = obj


begin = time.time()
layout = pya.Layout()
layout.read(gds)  # noqa: F821, given by klayout -rd
top = layout.top_cell()
die = top.dbbox()
columns, rows = starts(die.left, die.right), starts(die.bottom, die.top)
print(f"die {die.width():.2f} x {die.height():.2f} um, {len(columns) * len(rows)} windows of {WINDOW:.0f} um, "
      f"tiles of {TILE:.0f} um")
for name, pairs in LAYERS.items():
    processor = pya.TilingProcessor()
    inputs = []
    for number, (layer, datatype) in enumerate(pairs):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"l{number}", layout, top.cell_index(), index)
            inputs.append(f"l{number}")
    if not inputs:
        sys.exit(f"no shapes of {name} in {gds}")  # noqa: F821
    tiles = Tiles()
    processor.output("o", tiles)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left, die.bottom)
    processor.dbu = layout.dbu
    processor.threads = int(threads)  # noqa: F821, given by klayout -rd
    processor.queue(f"_output(o, to_f(({' + '.join(inputs)}).area(_tile.bbox)))")
    processor.execute(f"{name} density")
    dbu2 = layout.dbu * layout.dbu
    for x in columns:
        for y in rows:
            area = 0.0
            for (ix, iy), value in sorted(tiles.area.items()):
                tx, ty = die.left + ix * TILE, die.bottom + iy * TILE
                if x - 1e-6 <= tx < x + WINDOW - 1e-6 and y - 1e-6 <= ty < y + WINDOW - 1e-6:
                    area += value * dbu2
            box = pya.DBox(x, y, min(x + WINDOW, die.right), min(y + WINDOW, die.top))
            print(f"  window {name} {x:.0f} {y:.0f} {100 * area / (box.width() * box.height()):.2f}%")
    print(f"{name}: {len(tiles.area)} tiles, {time.time() - begin:.0f} s")
    sys.stdout.flush()
