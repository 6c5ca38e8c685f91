#!/usr/bin/env python3
"""Table of the memory paths of every level under the kit-ratio derate, and its match with the pending list.

A level with a miss needs a row memory_derate.LEVEL in the pending list, and such a row needs a miss.
"""

import argparse
import os
import re
import sys

CHECK = re.compile(r"^(Setup SS [a-z]+(?: [a-z]+)*|Hold FF (?:from|into) memories)\s+constraints\s+(-?\d+\.\d) ps, "
                   r"kit ratios\s+(-?\d+\.\d) ps (MISS|met)\s+(\S+) -> (\S+)$")
DERATE = re.compile(r"^Memory derate: late (\d+\.\d+) .* early (\d+\.\d+) ")
MISSES = re.compile(r"^Memory derate misses: (\d+)$")


def read_level(path):
    level = os.path.basename(path)[:-len(".log")]
    checks = []
    derate = None
    misses = None
    if not os.path.exists(path):
        raise ValueError("%s: no log %s" % (level, path))
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith(("Setup SS", "Hold FF")):
            match = CHECK.match(line)
            if match is None:
                raise ValueError("%s: unparsed line: %s" % (level, line))
            checks.append(match.groups())
        elif line.startswith("Memory derate: late"):
            match = DERATE.match(line)
            if match is None:
                raise ValueError("%s: unparsed line: %s" % (level, line))
            derate = match.groups()
        elif line.startswith("Memory derate misses"):
            match = MISSES.match(line)
            if match is None:
                raise ValueError("%s: unparsed line: %s" % (level, line))
            misses = int(match.group(1))
        elif line.startswith("Memory derate:"):
            raise ValueError("%s: %s" % (level, line))
    if derate is None or misses is None or not checks:
        raise ValueError("%s: the log %s is incomplete" % (level, path))
    if misses != sum(check[3] == "MISS" for check in checks):
        raise ValueError("%s: the miss count does not match the checks" % level)
    return level, derate, checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    pending = set()
    for line in open(arguments.pending):
        key = line.split("\t")[0].strip()
        if key.startswith("memory_derate."):
            pending.add(key[len("memory_derate."):])

    faults = 0
    levels = set()
    for path in arguments.logs:
        try:
            level, derate, checks = read_level(path)
        except ValueError as error:
            print("memory_derate: %s" % error)
            faults += 1
            continue
        levels.add(level)
        print("%s (memories late %s, early %s)" % (level, *derate))
        for check, constraint, kit, verdict, start, end in checks:
            print("  %-28s %8s ps %8s ps  %-4s %s -> %s" % (check, constraint, kit, verdict, start, end))
        missed = [check[0] for check in checks if check[3] == "MISS"]
        if missed and level not in pending:
            print("memory_derate.%s: misses (%s) and no pending row" % (level, ", ".join(missed)))
            faults += 1
        if not missed and level in pending:
            print("memory_derate.%s: a pending row and no miss" % level)
            faults += 1
    for level in sorted(pending - levels):
        print("memory_derate.%s: a pending row for a level that was not timed" % level)
        faults += 1
    print("Memory derate: %d levels, %s" % (len(levels), "FAIL, %d faults" % faults if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
