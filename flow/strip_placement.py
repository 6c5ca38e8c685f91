#!/usr/bin/env python3
"""Cells and utilization of a top's south strip and of its output file row: strip_placement.py DEF LEF..."""
import re
import sys

from check_floorplan import read_lefs

NOT_LOGIC = re.compile(r"(TAPCELL|DECAP)")
REGISTER = re.compile(r"(S?DFF|SDFH|SDFL|ASYNC_DFF)")


def read_placement(path):
    """Rows as (y, x0, x1) and components as (name, master, x, y) in um, without the routing."""
    rows = []
    components = []
    units = 1000.0
    entry = ""
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((y / units, x / units, (x + count * step) / units))
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                entry += line
                if entry.rstrip().endswith(";"):
                    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      entry, re.S)
                    if found:
                        name, master, x, y = found.groups()
                        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units))
                    entry = ""
    return rows, components


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    rows, components = read_placement(sys.argv[1])
    masters = read_lefs(sys.argv[2:])
    missing = sorted({master for _, master, _, _ in components if master not in masters})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")
    heights = sorted({round(y, 3) for y, _, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))

    # The strip is every row below the lane row
    lanes = [(x, y) for _, master, x, y in components if master == "rbc_lane"]
    if not lanes:
        sys.exit("no lane in the layout")
    strip_top = min(y for _, y in lanes)
    regions = {"strip": lambda y, x0, x1: (x0, x1) if y + row_height <= strip_top + 1e-6 else None}

    # Output files: a channel between the two files of each lane's pair, and the gap above the row. A row
    # piece wholly between two files is the channel's, and a row above the files the gap's, as far as it
    # runs over the file row.
    files = []
    for name, master, x, y in components:
        found = re.match(r"u_out_asm\.g_lane\[(\d)\]\.g_file\[(\d)\]\.u_file\.u_macro$", name)
        if found:
            width, height = masters[master]["size"]
            files.append((x, y, x + width, y + height, int(found.group(1)), int(found.group(2))))
    if files:
        files.sort()
        row_left, row_right = files[0][0], max(file[2] for file in files)
        files_top = max(file[3] for file in files)
        channels = [(west[2], east[0], west[4]) for west, east in zip(files, files[1:]) if east[0] - west[2] > 1e-6]
        for left, right, lane in channels:
            regions[f"channel of lane {lane}"] = (
                lambda y, x0, x1, left=left, right=right:
                (x0, x1) if x0 >= left - 1e-6 and x1 <= right + 1e-6 else None)
        regions["channels together"] = (
            lambda y, x0, x1: (x0, x1) if any(x0 >= left - 1e-6 and x1 <= right + 1e-6 for left, right, _ in channels)
            else None)
        regions["gap above the files"] = (
            lambda y, x0, x1: (max(x0, row_left), min(x1, row_right))
            if y >= files_top and y + row_height <= strip_top + 1e-6 and min(x1, row_right) > max(x0, row_left)
            else None)
        print(f"Output files: {len(files)}, row x {row_left:.3f} to {row_right:.3f} um, top y {files_top:.3f} um")
    print(f"Strip: rows below the lane row at y {strip_top:.3f} um, row height {row_height:.3f} um")

    # Row area of each region, then each cell by its centre in the row piece that holds it
    pieces = {}
    for y, x0, x1 in rows:
        pieces.setdefault(round(y, 3), []).append((x0, x1))
    totals = {name: {"rows": 0.0, "cells": 0, "registers": 0, "taps": 0, "area": 0.0, "tap_area": 0.0}
              for name in regions}
    for y, x0, x1 in rows:
        for name, test in regions.items():
            span = test(y, x0, x1)
            if span:
                totals[name]["rows"] += (span[1] - span[0]) * row_height
    unplaced = 0
    for name, master, x, y in components:
        if masters[master]["class"] == "BLOCK" or master.startswith("FILLER"):
            continue
        width, height = masters[master]["size"]
        centre = x + width / 2
        piece = [(x0, x1) for x0, x1 in pieces.get(round(y, 3), []) if x0 - 1e-6 <= centre <= x1 + 1e-6]
        if not piece:
            unplaced += 1
            continue
        for region, test in regions.items():
            span = test(y, *piece[0])
            if not span or not span[0] <= centre < span[1]:
                continue
            total = totals[region]
            if NOT_LOGIC.match(master):
                total["taps"] += 1
                total["tap_area"] += width * height
                continue
            total["cells"] += 1
            total["area"] += width * height
            if REGISTER.match(master):
                total["registers"] += 1
    if unplaced:
        sys.exit(f"{unplaced} cells lie in no row")

    for name, total in totals.items():
        rows_area = total["rows"]
        logic = 100 * total["area"] / rows_area if rows_area else 0.0
        with_taps = 100 * (total["area"] + total["tap_area"]) / rows_area if rows_area else 0.0
        print(f"Placement {name}: {total['cells']} cells ({total['registers']} registers), {total['area']:.1f} um2 "
              f"of {rows_area:.1f} um2 of rows, utilization {logic:.1f}%, {with_taps:.1f}% with {total['taps']} taps")


if __name__ == "__main__":
    main()
