#!/usr/bin/env python3
"""The flow's DRC deck on chosen windows of the die"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

COLUMNS = 33
ROWS = 7
DIE_LAYER = (235, 0)


def fail(message):
    print(f"drc_deck: {message}")
    sys.exit(1)


def say(message):
    print(f"drc_deck: {message}", flush=True)


def write_deck(deck, out, rules=None, tiles=None):
    """The deck's rules, flat in one thread or in tiles on several

    In the deck's own hierarchical mode the report holds each marker once
    for its cell, with a single placement, so a marker in a cell placed
    many times is counted once. Flat mode reports every marker where it
    lies. Rules may be picked by name, and tiles of (size, border, threads)
    let one rule see the whole die.
    """
    root = ElementTree.parse(deck).getroot()
    text = root.findtext("text")
    if not text:
        fail(f"{deck} holds no deck text")
    settings = {"tiles(": 0, "tile_borders(": 0, "deep": 0, "threads(": 0, "verbose(": 0}
    lines, kept = [], set()
    for line in text.split("\n"):
        word = line.strip()
        setting = next((key for key in settings if word == key or (key.endswith("(") and word.startswith(key))), None)
        if setting:
            settings[setting] += 1
            line = ""
        output = re.search(r'\.output\(\s*"([^"]*)"', line)
        if rules is not None and output:
            if output.group(1) in rules:
                kept.add(output.group(1))
            else:
                line = ""
        lines.append(line)
    missing = [key for key, count in settings.items() if count != 1]
    if missing:
        fail(f"{deck}: expected one line each of {', '.join(missing)}, so the deck has changed")
    if rules is not None and kept != set(rules):
        fail(f"{deck} has no rule {', '.join(sorted(set(rules) - kept))}")
    if tiles:
        size, border, threads = tiles
        lines.insert(0, f"tiles({size}.um)\ntile_borders({border}.um)\nthreads({threads})")
    with open(out, "w") as stream:
        stream.write("\n".join(lines))
        stream.write('\nputs "DECK FINISHED"\n')


def read_windows(path):
    windows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 2 or not all(field.isdigit() for field in fields[:2]):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            ix, iy = int(fields[0]), int(fields[1])
            if ix >= COLUMNS or iy >= ROWS:
                fail(f"{path}:{number}: window {ix},{iy} lies off the die's {COLUMNS} x {ROWS} windows")
            windows.append((ix, iy))
    if not windows:
        fail(f"{path} lists no window")
    return windows


def write_window(layout, top, tile, halo, out):
    """Write every shape that touches the tile and its halo, flat and whole"""
    region = tile.enlarged(halo, halo).to_itype(layout.dbu)
    window = db.Layout()
    window.dbu = layout.dbu
    cell = window.create_cell(top.name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 0:
            continue
        target = cell.shapes(window.layer(info))
        shapes = top.begin_shapes_rec_touching(index, region)
        while not shapes.at_end():
            target.insert(shapes.shape(), shapes.trans())
            shapes.next()
    window.write(out)


def run_deck(deck, window_gds, report, log):
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={window_gds}", "-rd", f"report_file={report}"]
    started = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        finished = "DECK FINISHED" in stream.read()
    return result.returncode == 0 and finished and os.path.exists(report), time.time() - started


def whole_die(args):
    """Run chosen rules on the whole die, whose reach a window cuts off"""
    rules = [rule for rule in args.whole_die.split(",") if rule]
    out = os.path.abspath(args.out)
    deck = os.path.join(out, "rules_deck.drc")
    write_deck(args.deck, deck, rules, (args.tile, args.border, args.threads))
    say(f"{', '.join(rules)} on the whole die in tiles of {args.tile} um with {args.border} um borders")
    passed, seconds = run_deck(deck, os.path.abspath(args.gds), os.path.join(out, "die.lyrdb"), os.path.join(out, "die.log"))
    if not passed:
        fail(f"FAIL, the deck stopped after {seconds:.0f} s, see {os.path.join(out, 'die.log')}")
    reader = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_lyrdb.py")
    result = subprocess.run([sys.executable, reader, os.path.join(out, "die.lyrdb"), "--top", args.top,
                             "--out", os.path.join(out, "violations.txt")], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        fail("FAIL, the deck's report could not be read")
    say(f"PASS, {', '.join(rules)} ran on the whole die in {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--windows", help="'ix iy ...' lines, as drc_windows.py --list-missing writes them")
    parser.add_argument("--whole-die", metavar="RULES",
                        help="run these rules (commas between them) on the whole die in tiles, in place of windows")
    parser.add_argument("--tile", type=float, default=60.0, help="tile size of --whole-die, in um")
    parser.add_argument("--border", type=float, default=31.0, help="layout seen around each tile, in um")
    parser.add_argument("--out", required=True, help="folder for the windows, their reports and violations.txt")
    parser.add_argument("--halo", type=float, default=0.6, help="layout kept around each window, in um")
    parser.add_argument("--threads", type=int, default=4, help="decks side by side, or threads of --whole-die")
    args = parser.parse_args()

    if bool(args.windows) == bool(args.whole_die):
        fail("give either --windows or --whole-die")
    for path in (args.gds, args.deck, args.windows or args.gds):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    os.makedirs(args.out, exist_ok=True)
    if args.whole_die:
        whole_die(args)
        return
    windows = read_windows(args.windows)
    deck = os.path.join(os.path.abspath(args.out), "flat_deck.drc")
    write_deck(args.deck, deck)

    # Take the die from its outline in the layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    die_layer = layout.find_layer(db.LayerInfo(*DIE_LAYER))
    if die_layer is None or top.dbbox_per_layer(die_layer).empty():
        fail(f"{args.gds} has no die outline on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    die = top.dbbox_per_layer(die_layer)
    width, height = die.width() / COLUMNS, die.height() / ROWS
    say(f"die {die.width():.3f} x {die.height():.3f} um, {len(windows)} windows, {args.threads} decks at a time")

    # Cut each window, and run the deck on the cut windows side by side
    reader = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_lyrdb.py")
    tiles, problems, markers = {}, [], []
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        jobs = {}
        for ix, iy in windows:
            name = os.path.join(os.path.abspath(args.out), f"window_{ix}_{iy}")
            tile = db.DBox(die.left + ix * width, die.bottom + iy * height,
                           die.left + (ix + 1) * width, die.bottom + (iy + 1) * height)
            tiles[(ix, iy)] = (tile, name)
            write_window(layout, top, tile, args.halo, f"{name}.gds")
            jobs[pool.submit(run_deck, deck, f"{name}.gds", f"{name}.lyrdb", f"{name}.log")] = (ix, iy)
        for job in concurrent.futures.as_completed(jobs):
            ix, iy = jobs[job]
            tile, name = tiles[(ix, iy)]
            passed, seconds = job.result()
            if not passed:
                problems.append(f"the deck stopped on window {ix},{iy}, see {name}.log")
                say(problems[-1])
                continue

            # Keep the markers that reach into the tile, since a marker in
            # the halo alone may come from shapes cut off beyond it
            result = subprocess.run([sys.executable, reader, f"{name}.lyrdb", "--top", args.top, "--out", f"{name}.txt"],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                problems.append(f"window {ix},{iy}: {result.stdout.strip().splitlines()[-1]}")
                say(problems[-1])
                continue
            kept = 0
            with open(f"{name}.txt") as stream:
                for line in stream:
                    x1, y1, x2, y2 = map(float, line.split()[1:])
                    if x1 <= tile.right and x2 >= tile.left and y1 <= tile.top and y2 >= tile.bottom:
                        markers.append(line)
                        kept += 1
            say(f"window {ix},{iy}: {kept} markers, {seconds:.0f} s")

    unique = sorted(set(markers))
    with open(os.path.join(args.out, "violations.txt"), "w") as stream:
        stream.writelines(unique)
    with open(os.path.join(args.out, "windows.txt"), "w") as stream:
        for ix, iy in sorted(windows):
            tile = tiles[(ix, iy)][0]
            stream.write(f"{ix} {iy} {tile.left:.3f} {tile.bottom:.3f} {tile.right:.3f} {tile.top:.3f}\n")
    if problems:
        fail(f"FAIL, {len(problems)} of {len(windows)} windows did not run")
    say(f"PASS, {len(windows)} windows, {len(unique)} markers in {os.path.join(args.out, 'violations.txt')}")


if __name__ == "__main__":
    main()
