#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cell layouts merged in"""

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"def_to_gds: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    args = parser.parse_args()

    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Take the layer map and reader options from the platform's technology.
    # Its LEF paths count from the DEF's folder, so give them in full.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.paths_relative_to_cwd = True

    print(f"def_to_gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_file}")

    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    if not vias:
        fail("the DEF gave no via cells, so the LEF views were not found")
    print(f"def_to_gds: {len(vias)} via cells from the DEF and LEF")

    # Read the cell libraries, keeping each layout alive while its cells are used
    layouts = []
    libraries = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        layouts.append(library)
        if abs(library.dbu - layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        for cell in library.each_cell():
            libraries.setdefault(cell.name, cell)
        print(f"def_to_gds: {path}: {library.cells()} cells")

    # Replace each cell's LEF view by its layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    masters = [cell for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    merged = 0
    empty = []
    missing = []
    for cell in masters:
        cell.clear()
        source = libraries.get(cell.name)
        if source is not None:
            cell.copy_tree(source)
            merged += 1
        elif allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    print(f"def_to_gds: {merged} cells merged, {len(empty)} left empty: {' '.join(sorted(empty))}")
    if missing:
        fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

    layout.write(args.output)
    print(f"def_to_gds: wrote {args.output}")


if __name__ == "__main__":
    main()
