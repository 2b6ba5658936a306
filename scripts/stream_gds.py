#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def progress(text):
    print(f"stream_gds: {text}", flush=True)


def read_def(def_file, technology_file, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEFs relative to the DEF's folder, and a DEF read
    # from elsewhere then loses its vias with only a warning. Name every LEF in full.
    config.lef_files = lef_files
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    # Blockages and regions guide the placer only, and have no mask layer.
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts to merge")
    parser.add_argument("--black-box", default="", help="pattern of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    progress(f"reading {args.def_file}")
    layout = read_def(args.def_file, args.technology, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Empty every cell that the LEF drew, keeping the vias and the top, so the kit's
    # layouts take their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds_file in args.gds:
        progress(f"merging {gds_file}")
        layout.read(gds_file)

    # keep the top's tree only
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    faults = 0
    boxes = set()
    for cell in final.each_cell():
        if cell.name == args.top:
            continue
        if cell.parent_cells() == 0:
            progress(f"ERROR: orphan cell {cell.name}")
            faults += 1
        elif cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                boxes.add(cell.name)
            else:
                progress(f"ERROR: {cell.name} has no layout")
                faults += 1
    for name in sorted(boxes):
        progress(f"{name} has no layout in the kit and stays an empty cell")
    if faults:
        sys.exit(f"stream_gds: {faults} fault(s), nothing written")

    final.write(args.out)
    cells = sum(1 for _ in final.cell(args.top).each_inst())
    progress(f"{args.out} written, {cells} instances in {args.top}")


if __name__ == "__main__":
    main()
