#!/usr/bin/env python3
"""Worst drop of each net of a probe, and the worst drop in each 25 um square of the die."""

import collections
import csv
import sys

SUPPLY = 0.7
TILE = 25.0


def main():
    folder = sys.argv[1]
    for net in ("VDD", "VSS"):
        rows = list(csv.DictReader(open(f"{folder}/{net}.voltage.csv")))
        if not rows:
            sys.exit(f"summary: {folder}/{net}.voltage.csv is empty")
        tiles = collections.defaultdict(float)
        worst = (0.0, None)
        for row in rows:
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            key = (int(float(row["X location"]) // TILE), int(float(row["Y location"]) // TILE))
            tiles[key] = max(tiles[key], drop)
            worst = max(worst, (drop, row), key=lambda pair: pair[0])
        drop, row = worst
        print(f"{net}: worst {drop * 1000:.2f} mV ({drop / SUPPLY * 100:.2f}%) at {row['Instance']} "
              f"{row['X location']} {row['Y location']}")
        columns = max(x for x, _ in tiles) + 1
        for y in range(max(y for _, y in tiles), -1, -1):
            print(f"  y {y * TILE:5.0f} " + " ".join(f"{tiles.get((x, y), 0) * 1000:5.1f}" for x in range(columns)))


if __name__ == "__main__":
    main()
