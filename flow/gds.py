import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--block", nargs="*", default=[],
                        help="NAME=GDS: a hardened partition's own layout")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--pin-layers", nargs="*", default=[],
                        help="LAYER/PIN_DATATYPE/DRAWN_DATATYPE: top-level pin shapes also drawn as metal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The LEF files are given by absolute path, since the technology file's own
    # list would be taken relative to the DEF's folder, and vias would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The DEF reader fills each cell with its LEF abstract; that is cleared and
    # replaced by the cell's own layout. Via cells stay as read.
    abstract_cells = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            abstract_cells.add(cell.name)
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
    library_cells = {cell.name for cell in layout.each_cell() if cell.name in abstract_cells and not cell.is_empty()}

    # PARTITIONS
    # A partition's GDS repeats the library's cells, which are emptied in a
    # copy so that reading it adds no second set of shapes. Its own via cells
    # get the partition's name in front, since the top's DEF may use the same
    # via names for other shapes.
    for spec in args.block:
        name, gds = spec.split("=", 1)
        if name not in abstract_cells:
            sys.exit(f"gds: no partition {name} in {args.def_file}")
        block = db.Layout()
        block.read(gds)
        if block.cell(name) is None:
            sys.exit(f"gds: no cell {name} in {gds}")
        for cell in list(block.each_cell()):
            if cell.name in library_cells:
                cell.clear()
            elif cell.name != name and not cell.name.startswith("fakeram"):
                cell.name = f"{name}_{cell.name}"
        copy = f"{args.out}.{name}.gds"
        block.write(copy)
        layout.read(copy)
        os.remove(copy)

    # PIN SHAPES AS METAL
    for spec in args.pin_layers:
        layer, pin_datatype, drawn_datatype = (int(value) for value in spec.split("/"))
        pin_index = layout.find_layer(layer, pin_datatype)
        if pin_index is None:
            continue
        drawn_index = layout.layer(layer, drawn_datatype)
        top.shapes(drawn_index).insert(top.shapes(pin_index))

    # TOP CELL AND ITS TREE ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in result.each_cell():
        if cell.name in abstract_cells and cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"gds: cell {cell.name} has no layout")
                errors += 1
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1
    for name in sorted(empty):
        print(f"gds: cell {name} has no layout and stays a black box")

    instances = sum(1 for _ in result_top.each_inst())
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print(f"gds: {args.top}, {instances} instances, {len(list(result.each_cell()))} cells, {vias} via cells")
    if errors:
        sys.exit(f"gds: {errors} errors")
    # No time stamps, so that the same layout always gives the same file and
    # a sign-off run of a partition still names the GDS that the top reads.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)


if __name__ == "__main__":
    main()
