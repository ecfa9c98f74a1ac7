#!/usr/bin/env python3
"""DRC window coverage of the die"""

import argparse
import glob
import json
import math
import os
import re
import sys

# Routing cuts mark a window best: each cut is small, so their extent is the
# drawn region, where wires and cell layouts reach well past it.
PLACING_LAYERS = [(21, 0), (25, 0)]
DIE_LAYER = (235, 0)


def fail(message):
    print(f"drc_windows: {message}")
    sys.exit(1)


def say(message):
    print(f"drc_windows: {message}", flush=True)


def read_window(db, path):
    """Extent of the placing layers and of the die outline, in um."""
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate(PLACING_LAYERS + [DIE_LAYER]):
        options.layer_map.map(db.LayerInfo(layer, datatype), number)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]

    extent = db.DBox()
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == DIE_LAYER:
            die = box
        else:
            extent += box
    return extent, die


def tile_box(ix, iy, tile_width, tile_height):
    return (ix * tile_width, iy * tile_height, (ix + 1) * tile_width, (iy + 1) * tile_height)


def place(extent, columns, rows, tile_width, tile_height, halo):
    """The one tile whose box, grown by the halo, holds the extent."""
    found = []
    for ix in range(columns):
        for iy in range(rows):
            x1, y1, x2, y2 = tile_box(ix, iy, tile_width, tile_height)
            inside = (extent.left >= x1 - halo and extent.right <= x2 + halo
                      and extent.bottom >= y1 - halo and extent.top <= y2 + halo)
            overlaps = extent.left < x2 and extent.right > x1 and extent.bottom < y2 and extent.top > y1
            if inside and overlaps:
                found.append((ix, iy))
    return found


def signoff_note(folder):
    """Windows drawn and in all, as the sign-off report beside the folder states them."""
    path = os.path.join(os.path.dirname(os.path.abspath(folder.rstrip("/"))), "report.json")
    if not os.path.isfile(path):
        return None, path
    with open(path, encoding="utf-8") as handle:
        report = json.load(handle)
    notes = report.get("checks", {}).get("drc", {}).get("notes", [])
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return (int(match.group(1)), int(match.group(2))), path
    fail(f"{path} has no note of the windows that the deck ran on")


def draw_map(drawn, columns, rows):
    """One line per row of windows, north at the top: # drawn, . unchecked."""
    lines = []
    for iy in reversed(range(rows)):
        lines.append(f"  {iy} " + "".join("#" if (ix, iy) in drawn else "." for ix in range(columns)))
    return lines


def write_windows(path, windows, tile_width, tile_height):
    with open(path, "w", encoding="utf-8") as handle:
        for ix, iy in sorted(windows, key=lambda item: (item[1], item[0])):
            x1, y1, x2, y2 = tile_box(ix, iy, tile_width, tile_height)
            handle.write(f"{ix} {iy} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, each with windowN.gds files")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, by default the die outline in the window files")
    parser.add_argument("--size", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--halo", type=float, default=1.0, help="how far a window's shapes may reach past its tile, in um")
    parser.add_argument("--list-missing", help="write the unchecked windows as 'ix iy x1 y1 x2 y2' lines")
    parser.add_argument("--list-drawn", help="write the drawn windows of all folders in the same form")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("klayout.db is not importable by this Python; run it with $PYTHON_EXE")

    # Read every window's extent
    extents = {}
    die = None
    for folder in args.folders:
        if not os.path.isdir(folder):
            fail(f"missing folder {folder}")
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        paths = [path for path in paths if re.fullmatch(r"window\d+\.gds", os.path.basename(path))]
        if not paths:
            fail(f"{folder} holds no windowN.gds files")
        paths.sort(key=lambda path: int(re.search(r"(\d+)\.gds$", path).group(1)))
        extents[folder] = {}
        for path in paths:
            extent, outline = read_window(db, path)
            if extent.empty():
                fail(f"{path} has no shapes on the layers that place a window ({PLACING_LAYERS})")
            if outline is not None:
                size = (round(outline.width(), 4), round(outline.height(), 4))
                if die is None:
                    die = size
                elif size != die:
                    fail(f"{path} has a die of {size[0]} x {size[1]} um, other windows {die[0]} x {die[1]} um")
            extents[folder][os.path.basename(path)] = extent
        say(f"{folder}: read {len(paths)} window files")

    # Derive the grid of equal tiles
    if args.die:
        if die is not None and (abs(die[0] - args.die[0]) > 1e-3 or abs(die[1] - args.die[1]) > 1e-3):
            fail(f"--die {args.die[0]} {args.die[1]} differs from the die outline in the windows, {die[0]} x {die[1]} um")
        die = tuple(args.die)
    if die is None:
        fail("the window files hold no die outline; give --die WIDTH HEIGHT")
    width, height = die
    columns = math.ceil(width / args.size - 1e-9)
    rows = math.ceil(height / args.size - 1e-9)
    tile_width = width / columns
    tile_height = height / rows
    say(f"die {width} x {height} um: {columns} x {rows} = {columns * rows} windows of "
        f"{tile_width:.3f} x {tile_height:.3f} um")

    # Place each window on its tile
    union = set()
    for folder in args.folders:
        drawn = {}
        for name, extent in extents[folder].items():
            found = place(extent, columns, rows, tile_width, tile_height, args.halo)
            box = f"({extent.left:.3f}, {extent.bottom:.3f}) to ({extent.right:.3f}, {extent.top:.3f})"
            if not found:
                fail(f"{folder}/{name}: its shapes {box} lie on no window of the grid")
            if len(found) > 1:
                fail(f"{folder}/{name}: its shapes {box} fit windows {found} alike")
            tile = found[0]
            if tile in drawn:
                fail(f"{folder}: {name} and {drawn[tile]} both lie on window {tile}")
            drawn[tile] = name
        union |= set(drawn)

        print()
        print(f"{folder}: {len(drawn)} of {columns * rows} windows drawn")
        print("  " + " ".join(f"{ix},{iy}" for ix, iy in sorted(drawn, key=lambda item: (item[1], item[0]))))
        for line in draw_map(set(drawn), columns, rows):
            print(line)

        note, report = signoff_note(folder)
        if note is None:
            say(f"no sign-off report at {report}, so the count is not compared")
        elif note != (len(drawn), columns * rows):
            fail(f"{report} states {note[0]} of {note[1]} windows, the files give {len(drawn)} of {columns * rows}")
        else:
            say(f"{report} states {note[0]} of {note[1]} windows, as found")

    missing = [(ix, iy) for iy in range(rows) for ix in range(columns) if (ix, iy) not in union]
    print()
    print(f"union of {len(args.folders)} folders: {len(union)} of {columns * rows} windows drawn, {len(missing)} unchecked")
    for line in draw_map(union, columns, rows):
        print(line)
    print("  unchecked: " + " ".join(f"{ix},{iy}" for ix, iy in missing))

    if args.list_missing:
        write_windows(args.list_missing, missing, tile_width, tile_height)
        say(f"wrote {len(missing)} unchecked windows to {args.list_missing}")
    if args.list_drawn:
        write_windows(args.list_drawn, union, tile_width, tile_height)
        say(f"wrote {len(union)} drawn windows to {args.list_drawn}")


if __name__ == "__main__":
    main()
