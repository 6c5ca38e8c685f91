#!/usr/bin/env python3
"""Delay ratios of the kit's flip-flops between corners, as the basis of the memories' corner derate.

The memories have a typical view only. Their read is a clocked access, so we scale it like the clock-to-output
arcs of the kit's own flip-flops: the late derate at SS is the largest SS/TT ratio over every entry of those
tables, and the early derate at FF the smallest FF/TT ratio. Writes a Tcl file that sets kit_late and kit_early.
"""

import argparse
import gzip
import re
import sys


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (name, body) of every group of a kind, with its braces matched."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError("unbalanced braces after %s %s" % (kind, match.group(1)))
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def clock_arcs(text, cell_pattern):
    """Table values of each clock-to-output arc: {(cell, pin, table): [values]}."""
    arcs = {}
    for cell, body in groups(text, "cell"):
        if not re.match(cell_pattern, cell):
            continue
        for pin, pin_body in groups(body, "pin"):
            for _, timing in groups(pin_body, "timing"):
                if not re.search(r"timing_type\s*:\s*\"?rising_edge", timing):
                    continue
                for table in ("cell_rise", "cell_fall"):
                    for _, values in groups(timing, table):
                        numbers = re.search(r"values\s*\((.*?)\)\s*;", values, re.S)
                        if numbers is None:
                            raise ValueError("%s %s %s: no values" % (cell, pin, table))
                        arcs[(cell, pin, table)] = [float(value) for value in
                                                    re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", numbers.group(1))]
    return arcs


def ratios(corner, typical):
    found = []
    for key, values in typical.items():
        if key not in corner:
            raise ValueError("%s %s %s: missing at the other corner" % key)
        if len(corner[key]) != len(values):
            raise ValueError("%s %s %s: tables of different sizes" % key)
        found.extend((other / value, key) for other, value in zip(corner[key], values) if value > 0)
    if not found:
        raise ValueError("no clock-to-output arcs found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="sequential Liberty of the kit at SS")
    parser.add_argument("--tt", required=True, help="the same at TT")
    parser.add_argument("--ff", required=True, help="the same at FF")
    parser.add_argument("--cells", default=r"^S?DFF", help="cell name pattern")
    parser.add_argument("--tcl", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    try:
        typical = clock_arcs(read_liberty(arguments.tt), arguments.cells)
        slow = ratios(clock_arcs(read_liberty(arguments.ss), arguments.cells), typical)
        fast = ratios(clock_arcs(read_liberty(arguments.ff), arguments.cells), typical)
    except (OSError, ValueError) as error:
        sys.exit("kit ratios: %s" % error)

    cells = sorted({key[0] for key in typical})
    late, late_arc = max(slow)
    early, early_arc = min(fast)
    print("Kit flip-flops: %d cells, %d clock-to-output tables (%s)" % (len(cells), len(typical), " ".join(cells)))
    print("SS/TT: %.3f to %.3f, largest at %s %s %s" % (min(slow)[0], late, *late_arc))
    print("FF/TT: %.3f to %.3f, smallest at %s %s %s" % (early, max(fast)[0], *early_arc))
    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by flow/kit_ratios.py from the kit's flip-flop tables\n")
        handle.write("set kit_late %.4f\n" % late)
        handle.write("set kit_early %.4f\n" % early)


if __name__ == "__main__":
    main()
