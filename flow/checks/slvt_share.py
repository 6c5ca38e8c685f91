#!/usr/bin/env python3
"""SLVT share of the standard cells in placed or routed DEFs: slvt_share.py LIMIT_PCT DEF..."""
import re
import sys

CELL = re.compile(r"\S+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def share(path):
    with open(path) as text:
        content = text.read()
    header = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", content, re.M | re.S)
    if not header:
        raise ValueError("no COMPONENTS section")
    counts = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    physical = 0
    entries = [entry for entry in header.group(2).split(";") if entry.strip()]
    if len(entries) != int(header.group(1)):
        raise ValueError(f"{len(entries)} components read, the header gives {header.group(1)}")
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"unread component line {entry.strip()[:80]!r}")
        master = words[2]
        found = CELL.match(master)
        if PHYSICAL.match(master):
            physical += 1
        elif found:
            counts[found.group(1)] += 1
        else:
            macros += 1
    cells = sum(counts.values())
    if cells == 0:
        raise ValueError("no standard cells")
    return counts, cells, macros, physical


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    limit = float(sys.argv[1])
    failed = 0
    for path in sys.argv[2:]:
        try:
            counts, cells, macros, physical = share(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        percent = 100.0 * counts["SL"] / cells
        verdict = "PASS" if percent <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {path}: SLVT {counts['SL']} of {cells} cells, {percent:.1f}% (limit {limit:g}%); "
              f"RVT {counts['R']}, LVT {counts['L']}; {macros} macros and {physical} taps and fill left out")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
