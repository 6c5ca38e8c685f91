"""Routed DEF to GDS, with the kit's cell layouts and those of hardened blocks"""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def fill(layout, target, library, source, filled):
    """Copies the source cell's shapes and instances into the target cell. A child that the layout
    already holds by name is placed as it is, so a block's copies of the kit's cells are not doubled."""
    scale = library.dbu / layout.dbu
    transform = db.ICplxTrans(scale)
    for index in library.layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(library.get_info(index))).insert(shapes, transform)
    for instance in source.each_inst():
        child = library.cell(instance.cell_index)
        if layout.has_cell(child.name):
            inner = layout.cell(child.name)
        else:
            inner = layout.create_cell(child.name)
        if inner.name not in filled and inner.is_empty():
            fill(layout, inner, library, child, filled)
            filled.add(inner.name)
        array = instance.cell_inst.dup()
        array.cell_index = inner.cell_index()
        if scale != 1:
            array.transform(transform)
        target.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell GDS files")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (black boxes)")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the LEFs given here. The technology file's own LEF paths count from the DEF's folder,
    # so they are replaced, or vias would go missing with a warning alone.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # The cells' LEF views are cleared and their layouts copied in, the kit's first, then the blocks'
    macros = macro_names(args.lef)
    placed = [cell for cell in layout.each_cell() if cell.name in macros]
    for cell in placed:
        cell.clear()
    filled = set()
    for path in args.cells + args.blocks:
        library = db.Layout()
        library.read(path)
        for cell in placed:
            if cell.name not in filled and library.has_cell(cell.name):
                fill(layout, cell, library, library.cell(cell.name), filled)
                filled.add(cell.name)

    # Cells without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted({cell.name for cell in placed if cell.name not in filled})
    black_boxes = [name for name in missing if allowed and allowed.fullmatch(name)]
    unknown = [name for name in missing if name not in black_boxes]
    if unknown:
        sys.exit(f"gds: no layout for {', '.join(unknown)}")
    for name in black_boxes:
        print(f"gds: {name} stays a black box")

    # Pin shapes also on the drawn datatype, so that wires that end on a pin meet metal
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == args.pin_datatype:
            drawn = layout.layer(info.layer, args.drawn_datatype)
            top.shapes(drawn).insert(top.shapes(index))
            copied += top.shapes(index).size()
    print(f"gds: {copied} pin shapes copied from datatype {args.pin_datatype} to {args.drawn_datatype}")

    for other in layout.top_cells():
        if other.cell_index() != top.cell_index():
            other.prune_cell()
    # No time stamps, so that the same layout gives the same file and later stages are not redone
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out} with {layout.cells()} cells, {len(filled)} from the cell and block files")


if __name__ == "__main__":
    main()
