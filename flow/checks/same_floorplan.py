#!/usr/bin/env python3
"""Whether a revision keeps its predecessor's floorplan.

same_floorplan.py --macros REGEX REFERENCE.def REVISION.def [REFERENCE.lef REVISION.lef]

From the placed DEFs: the die, the rows, every pin with its layer, shape and place, each macro's
place and orientation, the regions and the supply nets' wiring. From the abstracts: the size and
every pin's layers and shapes.
"""

import argparse
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no {name} section")
    return match.group(1)


def def_items(path, macros):
    text = open(path).read()
    items = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not units or not die:
        raise ValueError(f"{path} has no units or no die")
    items["units"] = units.group(0)
    items["die"] = die.group(0)
    rows = re.findall(r"^ROW \S+ (.*);$", text, re.M)
    if not rows:
        raise ValueError(f"{path} has no rows")
    items["rows"] = "\n".join(sorted(rows))
    for entry in re.split(r"\n\s+- ", "\n" + section(text, "PINS", path))[1:]:
        name = entry.split()[0]
        items[f"pin {name}"] = " ".join(entry.split())
    components = section(text, "COMPONENTS", path)
    count = 0
    for name, master, rest in re.findall(r"^\s+- (\S+) (\S+)(.*?);$", components, re.M | re.S):
        if re.fullmatch(macros, master):
            items[f"macro {name}"] = f"{master} {' '.join(rest.split())}"
            count += 1
    if count == 0:
        raise ValueError(f"{path} has no instance of {macros}")
    regions = re.search(r"^REGIONS \d+ ;\n(.*?)^END REGIONS$", text, re.S | re.M)
    items["regions"] = " ".join(regions.group(1).split()) if regions else ""
    for entry in re.split(r"\n\s+- ", "\n" + section(text, "SPECIALNETS", path))[1:]:
        name = entry.split()[0]
        items[f"supply net {name}"] = " ".join(entry.split())
    return items


def lef_items(path):
    text = open(path).read()
    items = {}
    size = re.search(r"^\s*SIZE (.*) ;$", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    items["size"] = size.group(1)
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.S | re.M)
    if not pins:
        raise ValueError(f"{path} has no pins")
    for name, body in pins:
        items[f"abstract pin {name}"] = " ".join(body.split())
    return items


def compare(kind, reference, revision, ref_path, rev_path):
    failures = []
    for key in sorted(set(reference) | set(revision)):
        if key not in revision:
            failures.append(f"{key} is missing from {rev_path}")
        elif key not in reference:
            failures.append(f"{key} is not in {ref_path}")
        elif reference[key] != revision[key]:
            failures.append(f"{key} differs")
    for failure in failures[:20]:
        print(f"FAIL {kind}: {failure}")
    if len(failures) > 20:
        print(f"FAIL {kind}: {len(failures) - 20} more differences")
    if not failures:
        print(f"PASS {kind}: {rev_path} keeps the {len(reference)} items of {ref_path}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macros", required=True, help="regular expression of the macro masters")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if len(args.files) not in (2, 4):
        parser.error("give two DEFs, and optionally two LEFs")
    passed = True
    try:
        reference, revision = args.files[:2]
        passed &= compare("floorplan", def_items(reference, args.macros), def_items(revision, args.macros),
                          reference, revision)
        if len(args.files) == 4:
            reference, revision = args.files[2:]
            passed &= compare("abstract", lef_items(reference), lef_items(revision), reference, revision)
    except (OSError, ValueError) as error:
        print(f"FAIL floorplan: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
