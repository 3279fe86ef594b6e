#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' own layouts in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    # The DEF reader draws vias as cells of their own (VIA_...), which need no layout.
    used = {layout.cell(index).name for index in top.called_cells()}
    used = {name for name in used if not name.startswith("VIA_")}

    # Cells read from the kit's GDS replace the LEF views of the same name.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    laid = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        laid |= {cell.name for cell in library.each_cell()}
        layout.read(path, merge)

    missing = sorted(name for name in used if name not in laid)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if refused:
        sys.exit(f"gds merge: no layout for {', '.join(refused)}")

    # A cell without a layout stays as an empty box, so that nothing of its LEF view reaches the GDS.
    for name in missing:
        layout.cell(name).clear()

    # Library cells that the design does not use are dropped.
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    # The stream carries no dates, so that two builds of one database give the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds merge: {args.out}, {len(used)} cells, {len(missing)} without layout ({', '.join(missing) or 'none'})")


if __name__ == "__main__":
    main()
