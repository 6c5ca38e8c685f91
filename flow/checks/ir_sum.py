#!/usr/bin/env python3
"""Static IR drop of the lane and the top added: ir_sum.py LIMIT_PCT LANE_REPORT TOP_REPORT"""
import json
import re
import sys


def drops(path):
    """The worst drop in percent, and the drop of each supply net where the report lists them."""
    with open(path) as text:
        report = json.load(text)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)) or isinstance(figure, bool):
        raise ValueError("no figure ir_drop_pct")
    nets = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        if name.startswith("drop/"):
            found = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
            if not found:
                raise ValueError(f"unread item {name}: {item.get('text', '')[:80]!r}")
            nets[name[5:]] = float(found.group(1))
    return float(figure), nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    limit = float(sys.argv[1])
    levels = {}
    for level, path in (("lane", sys.argv[2]), ("top", sys.argv[3])):
        try:
            levels[level] = drops(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level} {path}: {error}")
    if len(levels) < 2:
        sys.exit(1)

    for level, path in (("lane", sys.argv[2]), ("top", sys.argv[3])):
        worst, nets = levels[level]
        print(f"{level} {path}: {worst:.3f}%" + "".join(f", {net} {value:.3f}%" for net, value in sorted(nets.items())))

    (lane_worst, lane_nets), (top_worst, top_nets) = levels["lane"], levels["top"]

    # The drops add net by net where both reports give each net; otherwise the worst nets add.
    if lane_nets and set(lane_nets) == set(top_nets):
        sums = {net: lane_nets[net] + top_nets[net] for net in lane_nets}
        net, total = max(sums.items(), key=lambda pair: pair[1])
        where = f"on {net}"
    else:
        total = lane_worst + top_worst
        where = "worst net of each level"
    verdict = "PASS" if total <= limit else "FAIL"
    print(f"{verdict} IR drop, lane and top: {total:.3f}% {where} (limit {limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
