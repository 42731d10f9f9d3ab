#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology, for its layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so every LEF
    # is given by its full path here.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    print(f"read {args.def_file}: top cell {top.name}, {len(used)} cells used")

    # the kit's layouts replace the abstracts that the LEF gave
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        drawn |= names & used
        layout.read(path, merge)
        print(f"merged {path}: {len(names & used)} of its {len(names)} cells are used")

    # cells with no layout: the reader's own via cells are drawn already,
    # allowed ones are left empty, and any other stops the run
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    failed = []
    for name in sorted(used - drawn):
        if name.startswith("VIA_"):
            continue
        if allowed and allowed.fullmatch(name):
            layout.cell(name).clear()
            empty.append(name)
        else:
            failed.append(name)
    if empty:
        print(f"left empty, as allowed: {', '.join(empty)}")
    if failed:
        print(f"no layout for: {', '.join(failed)}", file=sys.stderr)
        return 1

    # drop cells that nothing uses, such as the libraries' other cells
    keep = {top.cell_index()} | set(top.called_cells())
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)

    # no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top cell {top.name}, {len(keep)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
