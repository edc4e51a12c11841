#!/usr/bin/env python3
"""Static drop map from sign-off's per-pin voltages."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv from sign-off's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--tile", type=float, default=21.0, help="tile width in um")
    parser.add_argument("--rows", type=int, default=5, help="tile rows")
    args = parser.parse_args()

    # Read every pin's voltage
    points = []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            points.append((x, y, drop))
    if not points:
        print(f"drop_map: FAIL, no pins in {args.voltages}")
        return 1
    print(f"drop_map: {len(points)} pins read from {args.voltages}")

    # Keep the worst drop of each tile
    width = max(x for x, _, _ in points)
    height = max(y for _, y, _ in points)
    columns = int(width // args.tile) + 1
    tile_height = height / args.rows
    worst = [[0.0] * columns for _ in range(args.rows)]
    for x, y, drop in points:
        row = min(int(y // tile_height), args.rows - 1)
        column = int(x // args.tile)
        worst[row][column] = max(worst[row][column], drop)

    # Print north at the top, in mV
    print(f"worst drop in mV per tile of {args.tile:.0f} x {tile_height:.1f} um, north at the top, west at the left")
    for row in reversed(range(args.rows)):
        print("  " + " ".join(f"{value * 1000:5.1f}" for value in worst[row]))
    x, y, drop = max(points, key=lambda point: point[2])
    print(f"drop_map: worst {drop * 1000:.2f} mV ({100 * drop / args.supply:.2f}% of {args.supply} V) at ({x:.1f}, {y:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
