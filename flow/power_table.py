#!/usr/bin/env python3
"""Power of a level as the sign-off counts it and with each memory at its stated figure, as an RST table.

Usage: power_table.py [--runs build/signoff] signoff/NAME.toml
"""

import argparse
import csv
import json
import os
import sys
import tomllib

# Memory power as the requirement states it, in mW per instance
STATED_MW = {
    "fakeregfile_128x64": 1.4,
    "fakeregfile_64x64": 0.9,
    "fakeram7_64x256": 3.0,
}


def load_config(path):
    """The configuration with its included files, as the sign-off reads them."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    macro_mw = {}
    for included in includes:
        with open(included, "rb") as stream:
            macro_mw.update(tomllib.load(stream).get("power", {}).get("macro_mw", {}))
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    name = config.get("name", os.path.splitext(os.path.basename(path))[0])
    return name, config, macro_mw


def level_power(config_path, runs):
    """Rows of one level: (item, count, Liberty, added, sign-off and stated mW), logic first, total last."""
    name, config, macro_mw = load_config(config_path)
    run = os.path.join(runs, name)
    with open(os.path.join(run, "report.json")) as stream:
        report = json.load(stream)
    figures = report["figures"]
    blocks = {macro["name"] for macro in config.get("macro", []) if "lib" in macro}

    # Each instance's power, as the sign-off's power report gives it
    memories = {}
    block_counts = {}
    with open(os.path.join(run, "power", "instances.tsv"), newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cell = row["cell"]
            if cell in blocks:
                block_counts[cell] = block_counts.get(cell, 0) + 1
            elif cell in STATED_MW or cell in macro_mw:
                count, liberty_w = memories.get(cell, (0, 0.0))
                memories[cell] = (count + 1, liberty_w + float(row["total_w"]))

    rows = []
    logic = figures["power_mw"] - figures["macro_power_mw"]
    rows.append(("Logic: cells, clock tree and wires", "", logic, 0.0, logic, logic))
    counted = 0.0
    for cell, (count, liberty_w) in sorted(memories.items()):
        if cell not in STATED_MW:
            raise ValueError(f"{cell} has no stated power")
        liberty, added = liberty_w * 1000, count * macro_mw.get(cell, 0.0)
        counted += liberty + added
        rows.append((f"``{cell}``", count, liberty, added, liberty + added, count * STATED_MW[cell]))

    # A hardened block counts with its own run's power, and with its own memories as stated.
    for block, count in sorted(block_counts.items()):
        block_rows = level_power(os.path.join(os.path.dirname(config_path), f"{block}.toml"), runs)
        liberty, added, signoff, stated = block_rows[-1][2:]
        counted += count * signoff
        rows.append((f"``{block}``", count, count * liberty, count * added, count * signoff, count * stated))

    if abs(counted - figures["macro_power_mw"]) > 0.01:
        raise ValueError(f"{name}: the macros add up to {counted:.3f} mW, the report says "
                         f"{figures['macro_power_mw']:.3f} mW")
    rows.append(("Total", "", *(sum(row[column] for row in rows) for column in range(2, 6))))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("config", help="the level's sign-off configuration")
    arguments = parser.parse_args()
    try:
        rows = level_power(arguments.config, arguments.runs)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power_table: {error}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 32 8 15 15 15 15")
    print()
    heading = ("Item", "Count", "Liberty (mW)", "Added (mW)", "Sign-off (mW)", "Stated (mW)")
    for cells in [heading] + [(row[0], str(row[1])) + tuple(f"{mw:.2f}" for mw in row[2:]) for row in rows]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}".rstrip())


if __name__ == "__main__":
    main()
