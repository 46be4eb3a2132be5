#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with each cell's own layout in place of its LEF view."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech_lef, args.layer_map, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing input {path}")

    technology = db.Technology()
    technology.load(os.path.abspath(args.layer_map))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(p) for p in [args.tech_lef, *args.lef]]
    config.read_lef_with_def = False
    # Cells come in as their LEF views, which the layouts below replace.
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"stream_gds: the DEF gives {len(top)} top cells")
    top = top[0]

    macros = set()
    for lef in args.lef:
        with open(lef) as handle:
            macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))

    # Each LEF macro with a layout of its own gets that layout in place of its LEF view. The DEF's
    # vias keep the DEF's shapes, because a block's GDS may hold a via of the same name with others
    # (the bank's and the slice's VIA45_1_2_58_58 differ in their M4 pads).
    replaced = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        for library_cell in library.each_cell():
            if library_cell.name not in macros or library_cell.name in replaced:
                continue
            cell = layout.cell(library_cell.name)
            if cell is None or cell.cell_index() == top.cell_index():
                continue
            cell.clear()
            cell.copy_tree(library_cell)
            replaced.add(library_cell.name)

    # A macro with no layout of its own stays an empty black box, because its LEF pins and the
    # supply rails beside them are an abstract, not drawn metal.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    black_boxes = sorted(name for name in used if name in macros and name not in replaced)
    for name in black_boxes:
        layout.cell(name).clear()
    print(f"stream_gds: {len(replaced & used)} cells from GDS, black boxes: {' '.join(black_boxes) or 'none'}")

    # Without the time of writing, a stream of the same DEF gives the same file, which the sign-off
    # matches by checksum to the block's own run.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)


if __name__ == "__main__":
    main()
