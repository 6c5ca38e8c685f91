#!/usr/bin/env python3
"""Where a hand-off set's clock reference stands against the register nearest the mean at each corner.

Reads the per-corner arrival files of reference_arrivals.tcl and the set's functional SDC, and prints for
each clock the groups of registers by clock gate, the register nearest the mean at each corner, the
reference's offsets from it, and the smallest largest offset that any single register could give.
"""
import argparse
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")


def read_arrivals(path):
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            clock, pin, early, late, gate = fields
            table.setdefault(clock, {})[pin] = (float(early), float(late), gate)
    if not table:
        sys.exit(f"{path}: no arrivals")
    return table


def read_references(path):
    with open(path) as source:
        text = source.read()
    references = dict(re.findall(r"-clock (\w+) -reference_pin \[get_pins \{([^}]+)\}\]", text))
    if not references:
        sys.exit(f"{path}: no reference pin")
    return references


def group_name(gate):
    return "ungated" if gate == "none" else "behind " + gate.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="ARRIVALS")
    arguments = parser.parse_args()

    arrivals = {corner: read_arrivals(getattr(arguments, corner)) for corner in CORNERS}
    references = read_references(arguments.sdc)
    worst = 0.0

    for clock, reference in sorted(references.items()):
        pins = sorted(arrivals["SS"].get(clock, {}))
        for corner in CORNERS:
            if sorted(arrivals[corner].get(clock, {})) != pins:
                sys.exit(f"{clock}: the registers differ between corners")
        if reference not in pins:
            sys.exit(f"{clock}: reference {reference} is not among its registers")

        def middle(pin, corner):
            early, late, _ = arrivals[corner][clock][pin]
            return (early + late) / 2

        # Register nearest the mean at each corner, as the sign-off counts port budgets
        nearest = {}
        means = {}
        for corner in CORNERS:
            means[corner] = statistics.mean(middle(pin, corner) for pin in pins)
            nearest[corner] = min(pins, key=lambda pin: abs(middle(pin, corner) - means[corner]))

        def offsets(pin):
            result = []
            for corner in CORNERS:
                mine = arrivals[corner][clock][pin]
                theirs = arrivals[corner][clock][nearest[corner]]
                result.append((mine[0] - theirs[0], mine[1] - theirs[1]))
            return result

        def largest(pin):
            return max(abs(value) for pair in offsets(pin) for value in pair)

        print(f"Set {arguments.set}, clock {clock}: {len(pins)} registers, reference {reference}")
        # Registers by clock gate, the gated ones together where a clock has many gates
        gates = {arrivals["SS"][clock][pin][2] for pin in pins} - {"none"}
        groups = {}
        for pin in pins:
            gate = arrivals["SS"][clock][pin][2]
            if gate != "none" and len(gates) > 4:
                name = f"behind one of {len(gates)} clock gates"
            else:
                name = group_name(gate)
            groups.setdefault(name, []).append(pin)
        print(f"  {'Group':<40} {'Registers':>9}  " + "  ".join(f"{c} early, late (mean)" for c in CORNERS))
        for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            cells = []
            for corner in CORNERS:
                early = statistics.mean(arrivals[corner][clock][pin][0] for pin in members)
                late = statistics.mean(arrivals[corner][clock][pin][1] for pin in members)
                cells.append(f"{early:8.2f}, {late:8.2f}")
            print(f"  {name:<40} {len(members):>9}  " + "     ".join(cells))
        for corner, (early, late) in zip(CORNERS, offsets(reference)):
            print(f"  {corner}: mean {means[corner]:.2f} ps, nearest {nearest[corner]} "
                  f"({group_name(arrivals[corner][clock][nearest[corner]][2])}), "
                  f"reference {early:+.3f} ps early, {late:+.3f} ps late")
        best = min(pins, key=largest)
        print(f"  Largest offset: reference {largest(reference):.3f} ps; best single register {best} "
              f"{largest(best):.3f} ps; tolerance {arguments.tolerance} ps")
        worst = max(worst, largest(reference))

    print(f"Set {arguments.set}: largest reference offset {worst:.3f} ps "
          f"({'within' if worst <= arguments.tolerance else 'over'} the tolerance of {arguments.tolerance} ps)")


if __name__ == "__main__":
    main()
