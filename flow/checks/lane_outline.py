#!/usr/bin/env python3
"""The lane's outline in its layout and abstract against the one recorded at RTL freeze:
lane_outline.py CONFIG DEF LEF"""
import re
import sys

TOLERANCE = 0.0005


def recorded(path):
    with open(path) as text:
        values = dict(re.findall(r"^\s*set\s+(die_width|die_height)\s+(\S+)\s*$", text.read(), re.M))
    missing = {"die_width", "die_height"} - set(values)
    if missing:
        raise ValueError(f"no {' or '.join(sorted(missing))}: the outline is not recorded")
    return float(values["die_width"]), float(values["die_height"])


def def_outline(path):
    with open(path) as text:
        content = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", content, re.M)
    if not units or not die:
        raise ValueError("no UNITS or no rectangular DIEAREA")
    left, bottom, right, top = (int(value) / int(units.group(1)) for value in die.groups())
    return right - left, top - bottom


def lef_outline(path):
    with open(path) as text:
        found = re.search(r"^MACRO rbc_lane\b.*?^\s*SIZE (\S+) BY (\S+) ;", text.read(), re.M | re.S)
    if not found:
        raise ValueError("no SIZE of rbc_lane")
    return float(found.group(1)), float(found.group(2))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    config, def_path, lef_path = sys.argv[1:]
    failed = False
    try:
        width, height = recorded(config)
    except (OSError, ValueError) as error:
        print(f"FAIL {config}: {error}")
        sys.exit(1)
    print(f"recorded in {config}: {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    for path, reader in ((def_path, def_outline), (lef_path, lef_outline)):
        try:
            found_width, found_height = reader(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        breaches = [f"{name} {found:.3f} um, recorded {planned:.3f}"
                    for name, found, planned in (("width", found_width, width), ("height", found_height, height))
                    if abs(found - planned) > TOLERANCE]
        failed |= bool(breaches)
        print(f"{'FAIL' if breaches else 'PASS'} {path}: {found_width:.3f} x {found_height:.3f} um, "
              f"{found_width * found_height:.1f} um2" + "".join(f"; {breach}" for breach in breaches))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
