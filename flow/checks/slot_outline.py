#!/usr/bin/env python3
"""The top's die, and the lane's inside it, against the slot: slot_outline.py WIDTH HEIGHT TOP_DEF LANE_DEF"""
import re
import sys

TOLERANCE = 0.0005


def die_size(path):
    units = None
    with open(path) as text:
        for line in text:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found and units:
                left, bottom, right, top = (int(value) / units for value in found.groups())
                return right - left, top - bottom
            if line.startswith(("ROW ", "COMPONENTS ")):
                break
    raise ValueError("no UNITS or no rectangular DIEAREA ahead of the rows")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    try:
        slot_width, slot_height = float(sys.argv[1]), float(sys.argv[2])
    except ValueError:
        sys.exit(__doc__)
    print(f"slot: {slot_width:.3f} x {slot_height:.3f} um, {slot_width * slot_height:.1f} um2")

    failed = False
    for level, path in (("top", sys.argv[3]), ("lane", sys.argv[4])):
        try:
            width, height = die_size(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level} {path}: {error}")
            failed = True
            continue
        breaches = [f"{name} {found:.3f} um over {limit:.3f}"
                    for name, found, limit in (("width", width, slot_width), ("height", height, slot_height))
                    if found > limit + TOLERANCE]
        failed |= bool(breaches)
        print(f"{'FAIL' if breaches else 'PASS'} {level} {path}: {width:.3f} x {height:.3f} um, "
              f"{width * height:.1f} um2" + "".join(f"; {breach}" for breach in breaches))
    print(f"slot: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
