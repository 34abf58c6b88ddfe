#!/usr/bin/env python3
"""Static IR drop map of one supply net, as a text grid.

Reads the node voltages that the sign-off IR check writes (ir/NET.voltage.csv:
instance, terminal, layer, x and y in um, voltage in V) and prints, for each
tile of the die, the largest drop in mV from the net's ideal voltage: VDD
against the supply voltage, VSS against 0 V. North is at the top. The worst
node is named below the grid. With --scale the drops are multiplied by that
load factor, since a static drop is linear in the load current.

Usage: ir_map.py NET.voltage.csv --net VDD --supply 1.2 --die 1479.84 3039.12 [--scale 1.25]
"""

import argparse
import csv
import math
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv_file")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="ideal VDD in V")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--columns", type=int, default=12)
    parser.add_argument("--rows", type=int, default=24)
    parser.add_argument("--scale", type=float, default=1.0, help="load factor applied to every drop")
    args = parser.parse_args()

    width, height = args.die
    grid = [[None] * args.columns for _ in range(args.rows)]
    worst = None
    count = 0
    with open(args.csv_file, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header][3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"IR MAP ERROR: {args.csv_file} does not start with the expected header")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"IR MAP ERROR: {args.csv_file}:{line}: unread line")
            if not (0.0 <= x <= width and 0.0 <= y <= height) or math.isnan(volts):
                sys.exit(f"IR MAP ERROR: {args.csv_file}:{line}: node outside the die or without a voltage")
            drop = (args.supply - volts if args.net == "VDD" else volts) * 1000.0 * args.scale
            column = min(int(x / width * args.columns), args.columns - 1)
            row_index = min(int(y / height * args.rows), args.rows - 1)
            cell = grid[row_index][column]
            grid[row_index][column] = drop if cell is None else max(cell, drop)
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[2], x, y)
            count += 1
    if not count:
        sys.exit(f"IR MAP ERROR: {args.csv_file} holds no node")

    tile_x = width / args.columns
    tile_y = height / args.rows
    load = "" if args.scale == 1.0 else f" at {args.scale:g} times the IR check's load"
    print(f"{args.net} static drop{load}, worst per tile in mV ({args.columns} x {args.rows} tiles of "
          f"{tile_x:.0f} x {tile_y:.0f} um, north at the top, '.' for a tile without nodes)")
    for row_index in reversed(range(args.rows)):
        cells = ["    ." if value is None else f"{value:5.1f}" for value in grid[row_index]]
        print(f"{(row_index + 1) * tile_y:7.0f} " + " ".join(cells))
    print(f"worst: {worst[0]:.2f} mV ({worst[0] / args.supply / 10.0:.2f}% of {args.supply} V) at "
          f"{worst[1]} on {worst[2]}, ({worst[3]:.1f}, {worst[4]:.1f}) um; {count} nodes")


if __name__ == "__main__":
    main()
