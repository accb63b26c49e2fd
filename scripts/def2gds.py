#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts"""

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts to merge")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Read the DEF with the kit's layer map
    # The technology file names its LEFs relative to the DEF's folder, so they are given here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    print(f"def2gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: FAIL: no cell {args.top} in {args.def_file}")

    # Drop the LEF abstracts that the cell layouts replace
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and cell.is_top():
            cell.prune_cell()

    # Merge the cell layouts
    for path in args.gds:
        print(f"def2gds: merging {path}", flush=True)
        layout.read(path)

    # Check that every placed cell has a layout
    missing = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                missing.append(cell.name)
    if missing:
        sys.exit(f"def2gds: FAIL: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

    # Write the top cell and what it calls
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    result.write(args.out)
    print(f"def2gds: wrote {args.out} with {result.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
