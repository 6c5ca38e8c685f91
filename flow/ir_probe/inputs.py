#!/usr/bin/env python3
"""Inputs of the top's drop probe: instance powers from a sign-off run, and the bump feed points.

Instance power is the run's (power/instances.tsv), with each macro's limits' macro_mw added and each
lane at the lane run's total, as the sign-off counts them. Feed points come from the bump file that
flow/bump_sources.py writes, each as a square source of the given size on the top layer.
Usage: inputs.py SIGNOFF_TOP_DIR SIGNOFF_LANE_DIR LIMITS_TOML BUMPS_TOML POWERS_TCL VSRC_PREFIX SIZE
"""

import csv
import json
import sys
import tomllib


def main():
    top_dir, lane_dir, limits_path, bumps_path, powers_path, vsrc_prefix, size = sys.argv[1:8]
    macro_mw = tomllib.load(open(limits_path, "rb")).get("power", {}).get("macro_mw", {})
    lane_mw = json.load(open(f"{lane_dir}/report.json"))["figures"]["power_mw"]
    total = 0.0
    lines = []
    for row in csv.DictReader(open(f"{top_dir}/power/instances.tsv"), delimiter="\t"):
        watts = float(row["total_w"])
        if row["cell"] == "rbc_lane":
            watts = lane_mw / 1000
        elif row["cell"] in macro_mw:
            watts += macro_mw[row["cell"]] / 1000
        if watts > 0:
            name = row["instance"].replace("\\", "")
            lines.append(f"{{{name}}} {watts:.6e}")
            total += watts
    if not lines:
        sys.exit(f"inputs: no instance power in {top_dir}/power/instances.tsv")
    open(powers_path, "w").write("set powers {\n" + "\n".join(lines) + "\n}\n")
    print(f"inputs: {len(lines)} instances, {total * 1000:.1f} mW")
    sources = tomllib.load(open(bumps_path, "rb"))["power"]["sources"]
    for net, points in sources.items():
        with open(f"{vsrc_prefix}{net}.vsrc", "w") as out:
            for _, x, y in points:
                out.write(f"{x:.3f},{y:.3f},{float(size):.3f},{0.7 if net == 'VDD' else 0.0}\n")
        print(f"inputs: {net} {len(points)} feed points")


if __name__ == "__main__":
    main()
