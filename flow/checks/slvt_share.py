#!/usr/bin/env python3
"""SLVT share of the standard cells in placed or routed DEFs: slvt_share.py LIMIT_PCT DEF..."""
import re
import sys

CELL = re.compile(r"\S+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
UNNAMED = re.compile(r"_\d+_$")


def name_class(instance):
    """The module that an instance name starts with (u_bank* for u_bank0 to 3), else the first word of
    the name, as repair, the clock tree and top-level registers give it. Synthesis names most gates
    by a bare number, without their module, so those can only be counted apart."""
    instance = instance.lstrip("\\")
    if UNNAMED.fullmatch(instance):
        return None
    if "." in instance:
        return re.sub(r"\d+$", "*", instance.split(".", 1)[0])
    word = re.match(r"[A-Za-z]+", instance)
    return word.group(0) if word else instance


def share(path):
    with open(path) as text:
        content = text.read()
    header = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", content, re.M | re.S)
    if not header:
        raise ValueError("no COMPONENTS section")
    counts = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    physical = 0
    slvt_classes = {}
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
            if found.group(1) == "SL":
                kind = name_class(words[1])
                slvt_classes[kind] = slvt_classes.get(kind, 0) + 1
        else:
            macros += 1
    cells = sum(counts.values())
    if cells == 0:
        raise ValueError("no standard cells")
    return counts, cells, macros, physical, slvt_classes


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    limit = float(sys.argv[1])
    failed = 0
    for path in sys.argv[2:]:
        try:
            counts, cells, macros, physical, slvt_classes = share(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        percent = 100.0 * counts["SL"] / cells
        verdict = "PASS" if percent <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {path}: SLVT {counts['SL']} of {cells} cells, {percent:.1f}% (limit {limit:g}%); "
              f"RVT {counts['R']}, LVT {counts['L']}; {macros} macros and {physical} taps and fill left out")
        if slvt_classes:
            unnamed = slvt_classes.pop(None, 0)
            named = sorted(slvt_classes.items(), key=lambda pair: (-pair[1], pair[0]))
            print(f"  SLVT by name: {', '.join(f'{kind} {count}' for kind, count in named) or 'none'}; "
                  f"{unnamed} synthesis gates whose names carry no module")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
