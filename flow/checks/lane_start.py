#!/usr/bin/env python3
"""The lane's core against its first synthesis: the fewest whole rows at no more than the starting
utilization, and the recorded outline around them.
lane_start.py LIMIT_PCT NETLIST DEF --settings TCL... --lefs LEF..."""
import argparse
import math
import re
import sys

TOLERANCE = 0.0005
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as text:
            for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text.read(), re.M):
                values.setdefault(name, value)
    missing = {"die_width", "die_height", "core_margin"} - set(values)
    if missing:
        raise ValueError(f"no {', '.join(sorted(missing))} in {' '.join(paths)}")
    return float(values["die_width"]), float(values["die_height"]), float(values["core_margin"])


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "area": None}
                elif not name:
                    continue
                elif len(words) >= 2 and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[:2] == ["END", name]:
                    name = None
    return masters


def synthesized_area(path, masters):
    with open(path) as text:
        used = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text.read(), re.M)
    used = [master for master in used if master not in KEYWORDS]
    if not used:
        raise ValueError(f"no instances in {path}")
    unknown = sorted({master for master in used if masters.get(master, {}).get("area") is None})
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(unknown[:5])}")
    cells = [masters[master]["area"] for master in used if masters[master]["class"] != "BLOCK"]
    macros = [masters[master]["area"] for master in used if masters[master]["class"] == "BLOCK"]
    return len(cells), sum(cells), len(macros), sum(macros)


def read_core(path):
    units = None
    die = None
    rows = []
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                break
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found:
                die = [int(value) for value in found.groups()]
            if line.startswith("ROW "):
                found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", line)
                if not found:
                    raise ValueError(f"unread row in {path}: {line.strip()}")
                rows.append([int(value) for value in found.groups()])
    if not units or not die or not rows:
        raise ValueError(f"no UNITS, DIEAREA or ROW in {path}")
    left, bottom, right, top = die
    steps = {step for *_, step in rows}
    if len(steps) != 1:
        raise ValueError(f"rows of more than one site width: {sorted(steps)}")
    step = steps.pop()
    heights = sorted({y for _, y, _, _ in rows})
    pitches = {after - before for before, after in zip(heights, heights[1:])}
    if len(pitches) != 1:
        raise ValueError(f"the rows of {path} are not one block of equal pitch")
    pitch = pitches.pop()
    core_left = min(x for x, *_ in rows)
    core_right = max(x + count * step for x, _, count, _ in rows)
    return {
        "die": ((right - left) / units, (top - bottom) / units),
        "site": step / units,
        "row": pitch / units,
        "sites": (core_right - core_left) // step,
        "rows": len(heights),
        "left": (core_left - left) / units,
        "bottom": (heights[0] - bottom) / units,
    }


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("limit", type=float)
    parser.add_argument("netlist")
    parser.add_argument("def_path")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()
    limit = args.limit / 100

    try:
        die_width, die_height, margin = read_settings(args.settings)
        cell_count, cell_area, macro_count, macro_area = synthesized_area(args.netlist, read_masters(args.lefs))
        core = read_core(args.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL lane start: {error}")
        sys.exit(1)

    area = cell_area + macro_area
    core_width = core["sites"] * core["site"]
    core_height = core["rows"] * core["row"]
    print(f"first synthesis {args.netlist}: {cell_count} cells {cell_area:.1f} um2, {macro_count} macros "
          f"{macro_area:.1f} um2, {area:.1f} um2, a core of {area / limit:.1f} um2 at {args.limit:g}%")
    print(f"core of {args.def_path}: {core['sites']} sites x {core['rows']} rows, {core_width:.3f} x "
          f"{core_height:.3f} um, {core_width * core_height:.1f} um2")
    print(f"recorded in {' '.join(args.settings)}: die {die_width:.3f} x {die_height:.3f} um, margins {margin:.3f} um")

    breaches = []
    start = area / (core_width * core_height)
    fewer = area / (core_width * (core["rows"] - 1) * core["row"])
    if start > limit + 1e-9:
        breaches.append(f"start utilization {100 * start:.2f}% at {core['rows']} rows, over {args.limit:g}%")
    elif fewer <= limit + 1e-9:
        breaches.append(f"start utilization {100 * start:.2f}% at {core['rows']} rows, and {100 * fewer:.2f}% at "
                        f"{core['rows'] - 1}: not the fewest rows at {args.limit:g}%")
    print(f"start utilization {100 * start:.2f}% at {core['rows']} rows, {100 * fewer:.2f}% at {core['rows'] - 1}")

    # The die's width steps with the top's lane pitch, so the core takes every whole site inside the margins.
    whole_sites = math.floor((die_width - 2 * margin) / core["site"] + 1e-6)
    found_width, found_height = core["die"]
    if abs(found_width - die_width) > TOLERANCE:
        breaches.append(f"die width {found_width:.3f} um, recorded {die_width:.3f}")
    if core["sites"] != whole_sites or abs(core["left"] - margin) > TOLERANCE:
        breaches.append(f"core of {core['sites']} sites from {core['left']:.3f} um, and {whole_sites} whole sites "
                        f"from {margin:.3f} um in the recorded width")
    if abs(found_height - die_height) > TOLERANCE:
        breaches.append(f"die height {found_height:.3f} um, recorded {die_height:.3f}")
    if abs(core_height + 2 * margin - die_height) > TOLERANCE or abs(core["bottom"] - margin) > TOLERANCE:
        breaches.append(f"core of {core['rows']} rows from {core['bottom']:.3f} um, {core_height + 2 * margin:.3f} um "
                        f"with the margins, recorded height {die_height:.3f}")
    print(f"die {found_width:.3f} x {found_height:.3f} um: {core['sites']} sites {core_width:.3f} um and "
          f"{core['rows']} rows {core_height:.3f} um with margins of {margin:.3f} um")

    for breach in breaches:
        print(f"FAIL {breach}")
    print(f"lane start: {'FAIL' if breaches else 'PASS'}, {len(breaches)} breaches in {args.def_path}")
    sys.exit(1 if breaches else 0)


if __name__ == "__main__":
    main()
