#!/usr/bin/env python3
"""Stream a routed DEF, with the layouts of its cells and macros, to GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="design name, the top cell")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", nargs="*", default=[], metavar="REGEX",
                        help="cells that may stay without a layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Take the layer map and reader options from the technology, with the
    # LEFs given in full. The technology names its LEFs relative to the DEF's
    # folder, and a DEF read from elsewhere would lose its vias with only a
    # warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Relative names would count from the DEF's folder too.
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    # read the DEF; cells with a FOREIGN name stay empty until their GDS is read
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file} into {args.top}")

    # merge the cells' and macros' layouts
    # A cell that already has a layout keeps it, so a block's stream that
    # carries the kit's cells too does not draw them twice.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for file_name in args.gds:
        layout.read(file_name, merge)
        print(f"gds: merged {file_name}")

    # check that every cell below the top has a layout
    allowed = [re.compile(pattern) for pattern in args.allow_empty]
    empty = []
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if any(pattern.fullmatch(cell.name) for pattern in allowed):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    for name in sorted(empty):
        print(f"gds: {name} has no layout and stays an empty cell")
    if missing:
        print(f"gds: FAIL {len(missing)} cells without a layout: {' '.join(sorted(missing))}")
        return 1

    # write the top and what it calls
    # Without the time of writing in the header, the same layout gives the
    # same stream, and a rebuilt stream is told apart from a changed one.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}, {len(top.called_cells())} cells below {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
