#!/usr/bin/env python3
"""Whether a layout DEF equals its start, line by line: same_layout.py START.def FINAL.def"""

import sys


def main():
    start_path, final_path = sys.argv[1:3]
    start = open(start_path).read().splitlines()
    final = open(final_path).read().splitlines()
    if not start or not final:
        sys.exit(f"FAIL layout: {start_path if not start else final_path} is empty")
    for number, (old, new) in enumerate(zip(start, final), 1):
        if old != new:
            print(f"FAIL layout: {final_path} differs from {start_path} at line {number}")
            sys.exit(1)
    if len(start) != len(final):
        print(f"FAIL layout: {final_path} differs from {start_path} at line {min(len(start), len(final)) + 1}")
        sys.exit(1)
    print(f"PASS layout: {final_path} equals {start_path}, {len(final)} lines")


if __name__ == "__main__":
    main()
