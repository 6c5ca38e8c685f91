#!/usr/bin/env python3
"""Manifest of the hand-off folder, and the check of a set of views against it.

  manifest.py write ROOT          lists every file under ROOT in ROOT/MANIFEST (name, size, sha256)
  manifest.py check ROOT FILE...  each FILE (relative to ROOT) is present, not empty and as listed
"""

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(root):
    names = []
    for folder, _, files in os.walk(root):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), root)
            if relative != "MANIFEST":
                names.append(relative)
    lines = ["# name size sha256, written by flow/handoff/manifest.py"]
    total = 0
    for name in sorted(names):
        path = os.path.join(root, name)
        size = os.path.getsize(path)
        total += size
        lines.append(f"{name} {size} {digest(path)}")
    with open(os.path.join(root, "MANIFEST"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"manifest: {len(names)} files, {total} bytes in {root}/MANIFEST")


def read_manifest(root):
    listed = {}
    with open(os.path.join(root, "MANIFEST")) as manifest:
        for number, line in enumerate(manifest, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != 64:
                raise ValueError(f"MANIFEST line {number} is not 'name size sha256': {line.strip()}")
            listed[fields[0]] = (int(fields[1]), fields[2])
    return listed


def check(root, expected):
    # A set may list an earlier set's files as its own, so a name can come twice.
    expected = list(dict.fromkeys(expected))
    if not expected:
        print("FAIL handoff: no files to check")
        return 1
    try:
        listed = read_manifest(root)
    except (OSError, ValueError) as error:
        print(f"FAIL handoff: {error}")
        return 1
    faults = []
    for name in expected:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
        elif name not in listed:
            faults.append(f"{name} is not in the MANIFEST")
        elif listed[name] != (os.path.getsize(path), digest(path)):
            faults.append(f"{name} differs from its MANIFEST line")
    for name in sorted(listed):
        if not os.path.isfile(os.path.join(root, name)):
            faults.append(f"{name} is in the MANIFEST but not in {root}")
    for fault in faults:
        print(f"FAIL handoff: {fault}")
    if faults:
        print(f"handoff: {len(faults)} faults in {len(expected)} files")
        return 1
    print(f"handoff: PASS, {len(expected)} files present, not empty and as listed")
    return 0


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    if sys.argv[1] == "write":
        write(sys.argv[2])
    else:
        sys.exit(check(sys.argv[2], sys.argv[3:]))


if __name__ == "__main__":
    main()
