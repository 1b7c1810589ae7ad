import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros' LEF")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given here in full, so that vias do not depend on the DEF's folder.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    for gds in args.gds:
        layout.read(gds)

    # The macro with no layout stays an empty cell, a black box for the checks.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            print(f"gds_merge: {cell.name} has no layout and is left empty")
        else:
            missing.append(cell.name)
    if missing:
        print("gds_merge: no layout for " + ", ".join(sorted(missing)), file=sys.stderr)
        return 1

    # Cells of the libraries that the design does not use.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        print(f"gds_merge: expected one top cell {top.name}, found {tops}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds_merge: wrote {args.out} with top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
