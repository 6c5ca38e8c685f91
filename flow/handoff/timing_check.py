#!/usr/bin/env python3
"""Timing of a hand-off set against the sign-off runs of its levels."""

import json
import math
import os
import re
import sys

LEVELS = ("rbc_lane", "rbc_top")
MODES = ("func", "shift")

# A command that reads another file, or one that only the sign-off's SDC helper defines
OUTSIDE = re.compile(r"(?:^|[;\[{])\s*(source|read_sdc|include|at_mean_arrival|mean_clock_arrival)\b")


def scan(set_dir):
    """Every SDC of the set is present and reads nothing beyond itself."""
    name = os.path.basename(os.path.normpath(set_dir))
    faults = []
    for level in LEVELS:
        for mode in MODES:
            label = f"{name}/{level}/{level}.{mode}.sdc"
            path = os.path.join(set_dir, level, f"{level}.{mode}.sdc")
            if not os.path.isfile(path):
                faults.append(f"{label} is missing")
                continue
            with open(path) as sdc:
                for number, line in enumerate(sdc, 1):
                    if line.lstrip().startswith("#"):
                        continue
                    for match in OUTSIDE.finditer(line):
                        command = match.group(1)
                        if command in ("source", "read_sdc", "include"):
                            target = line[match.end():].split()
                            faults.append(f"{label} line {number} reads {target[0] if target else 'a file'}"
                                          f" by {command}")
                        else:
                            faults.append(f"{label} line {number} calls {command}, which the SDC helper defines")
    for fault in faults:
        print(f"FAIL handoff timing: {fault}")
    if faults:
        return 1
    print(f"handoff timing {name}: {len(LEVELS) * len(MODES)} SDC files read no other file")
    return 0


def read_results(result_dir):
    """{(level, mode, corner, check): ps} from the sessions' result files, and the lines not understood"""
    results, faults = {}, []
    for file_name in sorted(os.listdir(result_dir)):
        if not file_name.endswith(".slack"):
            continue
        with open(os.path.join(result_dir, file_name)) as result:
            for line in result:
                fields = line.split()
                try:
                    level, mode, corner, check, value = fields
                    slack = float(value)
                    if not math.isfinite(slack):
                        raise ValueError
                except ValueError:
                    faults.append(f"{file_name}: cannot read '{line.strip()}'")
                    continue
                results[(level, mode, corner, check)] = slack
    return results, faults


def signoff_figures(report_path, level):
    """{(level, mode, corner, check): ps} from a sign-off report's figures"""
    with open(report_path) as report:
        figures = json.load(report)["figures"]
    found = {}
    for key, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns", key)
        if match:
            check, mode, corner = match.groups()
            found[(level, mode, corner, check)] = value * 1000.0
    return found


def compare(tolerance_ps, set_name, result_dir, lane_report, top_report):
    """Each slack of the hand-off sessions against the sign-off run's, within the tolerance"""
    faults = []
    results, unread = read_results(result_dir) if os.path.isdir(result_dir) else ({}, [f"{result_dir} is missing"])
    faults += unread
    signoff = {}
    for level, report in zip(LEVELS, (lane_report, top_report)):
        try:
            level_figures = signoff_figures(report, level)
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{report}: {error}")
            continue
        if not level_figures:
            faults.append(f"{report} gives no slack by mode and corner")
        signoff.update(level_figures)

    rows = []
    largest = 0.0
    for key in sorted(set(signoff) | set(results)):
        level, mode, corner, check = key
        label = f"{set_name} {level} {mode} {corner} {check}"
        if key not in results:
            faults.append(f"{label}: no hand-off figure")
            continue
        if key not in signoff:
            faults.append(f"{label}: no sign-off figure")
            continue
        difference = results[key] - signoff[key]
        largest = max(largest, abs(difference))
        rows.append(f"{set_name:8} {level:9} {mode:6} {corner:3} {check:6} {signoff[key]:10.3f} {results[key]:10.3f}"
                    f" {difference:+8.3f}")
        if abs(difference) > tolerance_ps:
            faults.append(f"{label}: hand-off {results[key]:.3f} ps, sign-off {signoff[key]:.3f} ps,"
                          f" {difference:+.3f} ps apart (tolerance {tolerance_ps} ps)")

    print(f"{'set':8} {'level':9} {'mode':6} {'cor':3} {'check':6} {'sign-off':>10} {'hand-off':>10} {'diff':>8}")
    print("\n".join(rows))
    for fault in faults:
        print(f"FAIL handoff timing: {fault}")
    if faults:
        print(f"handoff timing {set_name}: FAIL, {len(faults)} faults")
        return 1
    print(f"handoff timing {set_name}: PASS, {len(rows)} slacks within {tolerance_ps} ps of sign-off"
          f" (largest difference {largest:.3f} ps)")
    return 0


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 2 and arguments[0] == "sdc":
        sys.exit(scan(arguments[1]))
    if len(arguments) == 6 and arguments[0] == "compare":
        sys.exit(compare(float(arguments[1]), *arguments[2:]))
    sys.exit("usage: timing_check.py sdc SET_DIR\n"
             "       timing_check.py compare TOLERANCE_PS SET_NAME RESULT_DIR LANE_REPORT TOP_REPORT")


if __name__ == "__main__":
    main()
