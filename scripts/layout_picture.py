#!/usr/bin/env python3
"""Floorplan picture of the routed block"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Labels of the pin groups on each edge
PIN_GROUPS = {
    "north": "grants, clk, rst_n",
    "south": "flow status, plane congestion, credit messages",
    "west": "ring in, TAP, scan in",
    "east": "ring out, tdo, scan out",
}
PHYSICAL = re.compile(r"FILLER|TAPCELL|DECAP")

# Layers of the picture, bottom first, with fill, frame and dither pattern
STYLE = {
    "die": (0xffffff, 0x202020, 1),
    "cells": (0xc9d3e0, 0xb0bccc, 0),
    "VDD": (0xd1495b, 0xd1495b, 6),
    "VSS": (0x2e86ab, 0x2e86ab, 6),
    "macros": (0xf2b134, 0x8a5a00, 0),
    "landing": (0xffffff, 0x202020, 1),
    "spares": (0x000000, 0x000000, 0),
    "unit_spares": (0xe00000, 0xe00000, 0),
    "used_spares": (0x00a000, 0x00a000, 0),
    "pins": (0x202020, 0x202020, 0),
    "text": (0x000000, 0x000000, 0),
}
TEXT_SIZE = 4.0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(path):
    # Yield each DEF statement with its section, joined over lines
    section = None
    buffer = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None or words[0] == "END" and len(words) == 2 and words[1] == section:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "END":
                    section = None
                elif words[0] in ("UNITS", "DIEAREA"):
                    yield None, words
                continue
            buffer.extend(words)
            if buffer[-1] == ";":
                yield section, buffer
                buffer = []


def read_def(path, sizes):
    units = 1000.0
    design = {"die": None, "cells": [], "macros": [], "spares": [], "pins": [], "straps": []}
    for section, words in statements(path):
        if section is None and words[0] == "UNITS":
            units = float(words[3])
        elif section is None and words[0] == "DIEAREA":
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            if PHYSICAL.match(master) or "(" not in words:
                continue
            at = words.index("(")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            if master not in sizes:
                raise ValueError(f"{path}: no LEF gives the size of {master}")
            width, height = sizes[master]
            if words[at + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
            kind = "macros" if master.startswith("fakeregfile") else "cells"
            design[kind].append((name.replace("\\", ""), box))
            if name.startswith("spare_"):
                design["spares"].append((name, box))
        elif section == "PINS":
            if "LAYER" not in words or "PLACED" not in words and "FIXED" not in words:
                continue
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            at = words.index("LAYER")
            low = (float(words[at + 3]) / units, float(words[at + 4]) / units)
            high = (float(words[at + 7]) / units, float(words[at + 8]) / units)
            place = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y = float(words[place + 2]) / units, float(words[place + 3]) / units
            design["pins"].append((words[1], (x + low[0], y + low[1], x + high[0], y + high[1])))
        elif section == "SPECIALNETS":
            net = words[1]
            for at in range(len(words) - 1):
                if words[at] not in ("ROUTED", "NEW") or words[at + 1] != "M9":
                    continue
                half = float(words[at + 2]) / units / 2
                points = []
                index = at + 3
                while index < len(words) and words[index] not in ("ROUTED", "NEW", ";"):
                    if words[index] == "(":
                        previous = points[-1] if points else (None, None)
                        points.append(tuple(previous[axis] if word == "*" else float(word) / units
                                            for axis, word in enumerate(words[index + 1:index + 3])))
                        index += 4
                    else:
                        index += 1
                for start, end in zip(points, points[1:]):
                    xs, ys = sorted((start[0], end[0])), sorted((start[1], end[1]))
                    if xs[0] == xs[1]:
                        rect = (xs[0] - half, ys[0], xs[1] + half, ys[1])
                    else:
                        rect = (xs[0], ys[0] - half, xs[1], ys[1] + half)
                    design["straps"].append((net, rect))
    if design["die"] is None:
        raise ValueError(f"{path}: no DIEAREA")
    return design


def read_bumps(path):
    bumps = []
    with open(path) as bump_file:
        for line in bump_file:
            words = line.split()
            if len(words) == 4:
                bumps.append((words[0], float(words[1]), float(words[2]), float(words[3])))
    return bumps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro sizes")
    parser.add_argument("--bumps", required=True, help="bump landings: net, x, y and size in um")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--spares", action="store_true", help="mark the spare cell groups, those beside a unit in red")
    parser.add_argument("--used", help="change file whose spare cells are marked green as taken")
    args = parser.parse_args()

    # Read the layout
    print(f"layout_picture: reading {args.def_file}")
    try:
        design = read_def(args.def_file, read_sizes(args.lef))
        bumps = read_bumps(args.bumps)
    except (OSError, ValueError, IndexError) as error:
        print(f"layout_picture: {error}")
        return 1
    print(f"layout_picture: {len(design['cells'])} cells, {len(design['macros'])} macros, "
          f"{len(design['pins'])} pins, {len(design['straps'])} M9 straps, {len(bumps)} bump landings")
    if not design["cells"] or not design["macros"] or not design["pins"] or not bumps:
        print("layout_picture: cells, macros, pins or bump landings missing")
        return 1

    # Build one layer for each kind of shape
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLE)}
    left, bottom, right, upper = design["die"]
    centre = (left + right) / 2

    def label(text, x, y, rotated=False, size=TEXT_SIZE, halign=db.HAlign.HAlignCenter,
              valign=db.VAlign.VAlignCenter):
        shape = db.DText(text, db.DTrans(db.DTrans.R90 if rotated else db.DTrans.R0, db.DVector(x, y)))
        shape.size = size
        shape.halign = halign
        shape.valign = valign
        top.shapes(layers["text"]).insert(shape)

    top.shapes(layers["die"]).insert(db.DBox(*design["die"]))
    cells = db.Region()
    for _, rect in design["cells"]:
        cells.insert(db.DBox(*rect).to_itype(layout.dbu))
    top.shapes(layers["cells"]).insert(cells.merged())
    for net in ("VDD", "VSS"):
        straps = db.Region()
        for strap_net, rect in design["straps"]:
            if strap_net == net:
                straps.insert(db.DBox(*rect).to_itype(layout.dbu))
        # Close the spacing between neighbouring straps so that each band
        # under a landing draws as one shape
        top.shapes(layers[net]).insert(straps.sized(60).merged())

    # Name the macros by their unit
    for name, rect in design["macros"]:
        top.shapes(layers["macros"]).insert(db.DBox(*rect))
        match = re.search(r"g_(bank|plane)\[(\d+)\]", name)
        text = f"{'bank' if match.group(1) == 'bank' else 'queue'} {match.group(2)}" if match else name
        label(text, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, rotated=True, size=3.2)

    # Outline each landing and name its rail
    for net, x, y, size in bumps:
        half = size / 2
        top.shapes(layers["landing"]).insert(db.DBox(x - half, y - half, x + half, y + half))
        label(net, x, y)

    # Draw pins as ticks outside the die, so that the edges that carry
    # them show at this scale, and name each edge's group
    tick = 2.0
    for _, (x0, y0, x1, y1) in design["pins"]:
        if y1 >= upper - 1e-3:
            top.shapes(layers["pins"]).insert(db.DBox(x0, upper, x1, upper + tick))
        elif y0 <= bottom + 1e-3:
            top.shapes(layers["pins"]).insert(db.DBox(x0, bottom - tick, x1, bottom))
        elif x0 <= left + 1e-3:
            top.shapes(layers["pins"]).insert(db.DBox(left - tick, y0, left, y1))
        else:
            top.shapes(layers["pins"]).insert(db.DBox(right, y0, right + tick, y1))
    side = (bottom + upper) / 2
    gap = tick + 1.0
    label(PIN_GROUPS["north"], centre, upper + gap, valign=db.VAlign.VAlignBottom)
    label(PIN_GROUPS["south"], centre, bottom - gap, valign=db.VAlign.VAlignTop)
    label(PIN_GROUPS["west"], left - gap - TEXT_SIZE / 2, side, rotated=True)
    label(PIN_GROUPS["east"], right + gap + TEXT_SIZE / 2, side, rotated=True)

    # Mark each spare group, drawn larger than its cells so that it shows
    if args.spares:
        groups = {}
        for name, (x0, y0, x1, y1) in design["spares"]:
            group = name.split("_")[1]
            box = groups.get(group, (x0, y0, x1, y1))
            groups[group] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        if not groups:
            print("layout_picture: no spare cells in the layout")
            return 1
        print(f"layout_picture: {len(groups)} spare groups")
        grow = 1.2
        for group, (x0, y0, x1, y1) in groups.items():
            layer = layers["spares"] if group.startswith("grid") else layers["unit_spares"]
            top.shapes(layer).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

        # Mark the groups whose cells a change took, and name them
        if args.used:
            with open(args.used) as handle:
                taken = set(re.findall(r"\b(spare_[a-z0-9]+_[a-z0-9]+_\d+)\b", handle.read()))
            placed = {name.replace("\\", "") for name, _ in design["spares"]}
            if not taken or taken - placed:
                print(f"layout_picture: the change takes spares that the layout lacks: {sorted(taken - placed)}")
                return 1
            used_groups = sorted({name.split("_")[1] for name in taken})
            print(f"layout_picture: {len(taken)} spare cells taken in groups {', '.join(used_groups)}")
            for group in used_groups:
                x0, y0, x1, y1 = groups[group]
                top.shapes(layers["used_spares"]).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
                label(group, (x0 + x1) / 2, y1 + grow + 1.0, size=0.6 * TEXT_SIZE, valign=db.VAlign.VAlignBottom)

    # Say what the fills stand for in the corners above the die
    label("M9 straps hatched, bump landings boxed", left, upper + gap, size=0.8 * TEXT_SIZE,
          halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom)
    legend = "spare groups black, beside a unit red" if args.spares else "standard cells grey, routing left out"
    if args.spares and args.used:
        legend = "spares black, beside a unit red, taken green"
    label(legend, right, upper + gap, size=0.8 * TEXT_SIZE,
          halign=db.HAlign.HAlignRight, valign=db.VAlign.VAlignBottom)

    # Render with the layers in their order, texts scaled with the layout
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("text-color", "#000000"), ("text-font", "2"),
                       ("apply-text-trans", "true"), ("grid-visible", "false"), ("grid-show-ruler", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (fill, frame, dither) in enumerate(STYLE.values()):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    margin = 3 * TEXT_SIZE
    area = db.DBox(left - margin, bottom - margin, right + margin, upper + margin)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, area, False)
    print(f"layout_picture: wrote {args.png}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
