#!/usr/bin/env python3
"""Checksums of a level's final DEF and of each GDS layer, to write, check or compare"""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SCRIPT = "flow/layout_checksums.py"


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shape_text(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_edge():
        return "edge " + str(shape.edge)
    raise ValueError(f"shape of an unknown kind: {shape}")


def placement_text(array):
    text = str(array.cplx_trans)
    if array.is_regular_array():
        text += f" array {array.a} {array.b} {array.na} {array.nb}"
    return text


def layer_checksums(gds_path):
    """Returns the top cell's name and, for each layer/datatype, a hash of its geometry over the
    hierarchy with the shape count flattened. A cell's hash on a layer covers its own shapes there
    and, for each child that has shapes there, the child's hash with the sorted placements of that
    child, so that moving or changing an instance changes exactly the layers its cell draws on."""
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds_path} has {len(tops)} top cells, not one")
    top = tops[0]
    names = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
             for index in layout.layer_indexes()}

    hashes = {}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)

        # Placements of each child
        placements = {}
        multiplicity = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            child = array.cell_index
            placements.setdefault(child, []).append(placement_text(array))
            multiplicity[child] = multiplicity.get(child, 0) + array.size()
        placement_digest = {
            child: hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest()
            for child, texts in placements.items()
        }

        # Own shapes and children, layer by layer
        cell_hashes = {}
        cell_counts = {}
        for index in names:
            shapes = cell.shapes(index)
            own = sorted(shape_text(shape) for shape in shapes.each()) if not shapes.is_empty() else []
            children = sorted(
                hashes[child][index] + " " + placement_digest[child]
                for child in placements if index in hashes[child]
            )
            if not own and not children:
                continue
            digest = hashlib.sha256()
            digest.update("\n".join(own).encode())
            digest.update(b"\ninstances\n")
            digest.update("\n".join(children).encode())
            cell_hashes[index] = digest.hexdigest()
            cell_counts[index] = len(own) + sum(
                multiplicity[child] * counts[child][index]
                for child in placements if index in counts[child]
            )
        hashes[cell_index] = cell_hashes
        counts[cell_index] = cell_counts

    layers = {names[index]: (hashes[top.cell_index()][index], counts[top.cell_index()][index])
              for index in hashes[top.cell_index()]}
    return top.name, layers


def layer_key(name):
    layer, datatype = name.split("/")
    return int(layer), int(datatype)


def level_items(level, def_path, gds_path):
    """Items of one level, keyed by their line's first fields"""
    started = time.monotonic()
    items = {(level, "def"): (file_sha256(def_path), def_path)}
    top, layers = layer_checksums(gds_path)
    items[(level, "gds")] = (top, gds_path)
    for name in sorted(layers, key=layer_key):
        sha, count = layers[name]
        items[(level, "layer", name)] = (sha, str(count))
    print(f"{level}: {len(layers)} layers in {gds_path} (top cell {top}), {time.monotonic() - started:.1f} s")
    return items


def item_line(key, value):
    return " ".join(key + value)


def read_checksums(path):
    items = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) == 4 and fields[1] in ("def", "gds"):
                key, value = tuple(fields[:2]), tuple(fields[2:])
            elif len(fields) == 5 and fields[1] == "layer" and re.fullmatch(r"\d+/\d+", fields[2]):
                key, value = tuple(fields[:3]), tuple(fields[3:])
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.rstrip()}")
            if key in items:
                raise ValueError(f"{path}:{number}: {' '.join(key)} given twice")
            items[key] = value
    if not items:
        raise ValueError(f"{path} holds no checksums")
    return items


def given_levels(args):
    levels, defs, gds = args.level or [], args.def_files or [], args.gds or []
    if not levels or not len(levels) == len(defs) == len(gds):
        raise ValueError("each --level needs one --def and one --gds")
    if len(set(levels)) != len(levels):
        raise ValueError("a level is given twice")
    return list(zip(levels, defs, gds))


def write(args):
    items = {}
    for level, def_path, gds_path in given_levels(args):
        items.update(level_items(level, def_path, gds_path))
    lines = [
        f"# Generated by make {args.target} ({SCRIPT})",
        "# def: sha256 of the file; gds: top cell; layer: hash of the layer's geometry over the hierarchy"
        " of the top cell, then its shape count flattened",
    ]
    lines += [item_line(key, value) for key, value in items.items()]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"checksums: wrote {args.out}, {len(items)} items")
    return 0


def check(args):
    recorded = read_checksums(args.file)
    given = given_levels(args)
    failures = []
    recorded_levels = sorted({key[0] for key in recorded})
    for level in recorded_levels:
        if level not in [entry[0] for entry in given]:
            failures.append(f"{level} not given")

    rebuilt = {}
    for level, def_path, gds_path in given:
        if level not in recorded_levels:
            failures.append(f"{level} not in {args.file}")
            continue
        rebuilt.update(level_items(level, def_path, gds_path))

    checked_levels = {entry[0] for entry in given}
    for key in recorded:
        if key[0] not in checked_levels:
            continue
        label = " ".join(key)
        if key not in rebuilt:
            failures.append(f"{label} missing from the rebuild")
        elif key[1] == "gds" and recorded[key][0] != rebuilt[key][0]:
            failures.append(f"{label} differs (top cell {rebuilt[key][0]}, recorded {recorded[key][0]})")
        elif key[1] == "def" and recorded[key][0] != rebuilt[key][0]:
            failures.append(f"{label} differs")
        elif key[1] == "layer" and recorded[key] != rebuilt[key]:
            failures.append(f"{label} differs ({rebuilt[key][1]} shapes, recorded {recorded[key][1]})")
    for key in rebuilt:
        if key not in recorded:
            failures.append(f"{' '.join(key)} not in {args.file}")

    for failure in failures:
        print(f"FAIL checksums: {failure}")
    levels = ", ".join(recorded_levels)
    if failures:
        print(f"Checksums of {levels} against {args.file}: FAIL, {len(failures)} of {len(recorded)} items")
        return 1
    print(f"Checksums of {levels} against {args.file}: PASS, {len(recorded)} items")
    return 0


def layer_names(path):
    """Layer names from the kit's KLayout layer properties, e.g. 19/0 as M1 drawing"""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not found:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if name:
            names[f"{found.group(1)}/{found.group(2)}"] = name
    if not names:
        raise ValueError(f"{path} names no layers")
    return names


def compare(args):
    if len(args.gds) != 2:
        raise ValueError("compare takes exactly two --gds")
    names = layer_names(args.layer_names)
    before_path, after_path = args.gds
    _, before = layer_checksums(before_path)
    _, after = layer_checksums(after_path)

    lines = []
    for layer in sorted(set(before) | set(after), key=layer_key):
        label = f"{layer} {names.get(layer, layer)}"
        if layer not in after:
            lines.append(f"{label}: only in {before_path}")
        elif layer not in before:
            lines.append(f"{label}: only in {after_path}")
        elif before[layer] != after[layer]:
            lines.append(f"{label}: differs ({before[layer][1]} shapes, then {after[layer][1]})")
    summary = f"{len(lines)} of {len(set(before) | set(after))} layers differ between {before_path} and {after_path}"

    for line in lines:
        print(line)
    print(summary)
    if args.out:
        header = f"# Generated by make {args.target} ({SCRIPT})" if args.target else f"# Generated by {SCRIPT}"
        with open(args.out, "w") as out:
            out.write("\n".join([header] + lines + [summary]) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest="mode", required=True)

    def levels(mode):
        mode.add_argument("--level", action="append")
        mode.add_argument("--def", dest="def_files", action="append")
        mode.add_argument("--gds", action="append")

    write_mode = modes.add_parser("write", help="write the checksums of each level")
    levels(write_mode)
    write_mode.add_argument("--out", required=True)
    write_mode.add_argument("--target", default="revf-checksums", help="make target named in the first line")

    check_mode = modes.add_parser("check", help="check rebuilt levels against written checksums")
    check_mode.add_argument("file")
    levels(check_mode)

    compare_mode = modes.add_parser("compare", help="list the layers that differ between two GDS files")
    compare_mode.add_argument("--gds", action="append", required=True)
    platform = os.environ.get("PLATFORM_DIR")
    compare_mode.add_argument("--layer-names", default=platform and os.path.join(platform, "KLayout", "asap7.lyp"),
                              help="KLayout layer properties of the kit")
    compare_mode.add_argument("--out")
    compare_mode.add_argument("--target")

    args = parser.parse_args()
    if args.mode == "compare" and not args.layer_names:
        parser.error("compare needs --layer-names or PLATFORM_DIR")
    try:
        return {"write": write, "check": check, "compare": compare}[args.mode](args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL checksums: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
