#!/usr/bin/env python3
# =============================================================================
# drop_map.py: static drop of one rail as a tile table
# =============================================================================
"""Writes the worst drop of each tile, in % of the supply, from sign-off's
voltages at the cell terminals of one rail, in the table that
layout_picture.py draws as a heatmap."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="sign-off's RAIL.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, whose drop is its rise")
    parser.add_argument("--tile", type=float, default=2.0, help="tile size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    worst = {}
    rows = 0
    with open(args.voltages) as table:
        reader = csv.DictReader(table)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"drop_map: {args.voltages} lacks the columns {sorted(needed)}")
        for row in reader:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            key = (int(x // args.tile), int(y // args.tile))
            worst[key] = max(worst.get(key, 0.0), 100.0 * drop / args.supply)
            rows += 1
    if not rows:
        sys.exit(f"drop_map: {args.voltages} holds no terminal")

    with open(args.out, "w") as out:
        out.write("x0,y0,x1,y1,value\n")
        for (column, row), value in sorted(worst.items()):
            x0, y0 = column * args.tile, row * args.tile
            out.write(f"{x0:.3f},{y0:.3f},{x0 + args.tile:.3f},{y0 + args.tile:.3f},{value:.4f}\n")
    print(f"drop_map: {rows} terminals in {len(worst)} tiles, worst {max(worst.values()):.3f}% -> {args.out}")


if __name__ == "__main__":
    main()
