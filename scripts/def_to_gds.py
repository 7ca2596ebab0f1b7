#!/usr/bin/env python3
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DESIGN
    # The cells and macros come from their own layouts, so the LEF serves only as the
    # abstract that places them.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.macro_layout_files = args.gds
    lefdef.map_file = args.map
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    # CHECK
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"def_to_gds: no cell {args.top} in {args.def_file}")
    placed = [layout.cell(index) for index in top.each_child_cell()]
    empty = [cell.name for cell in placed if cell.is_empty()]
    if empty:
        raise SystemExit(f"def_to_gds: cells without a layout: {', '.join(sorted(empty)[:5])}")

    layout.write(args.out)


if __name__ == "__main__":
    main()
