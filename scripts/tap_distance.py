#!/usr/bin/env python3
"""Distance from every placed cell to its nearest tap cell"""

import argparse
import re
import sys

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"tap_distance: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=30.0, help="largest distance allowed, in um")
    parser.add_argument("--tap", default="TAPCELL_", help="name prefix of the tap cells")
    parser.add_argument("--skip", default="FILLER|fakeregfile_", help="masters with no devices to judge")
    args = parser.parse_args()

    # Read the placed components
    units, inside, taps, cells = None, False, [], []
    skip = re.compile(f"^({args.skip})")
    try:
        stream = open(args.def_file)
    except OSError as error:
        fail(f"can't read {args.def_file}: {error}")
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    fail(f"unparsed component line: {line.strip()}")
                name, master, x, y = match.groups()
                if master.startswith(args.tap):
                    taps.append((int(x), int(y)))
                elif not skip.match(master):
                    cells.append((name, int(x), int(y)))
    if units is None or not taps or not cells:
        fail(f"{args.def_file} gives no units, taps or cells")
    print(f"tap_distance: {len(cells)} cells and {len(taps)} taps in {args.def_file}")

    # Find each cell's nearest tap, a block of cells at a time
    tap_points = np.array(taps, dtype=float) / units
    worst, worst_cell = 0.0, None
    for start in range(0, len(cells), 2000):
        block = cells[start:start + 2000]
        points = np.array([(x, y) for _, x, y in block], dtype=float) / units
        nearest = np.min(np.hypot(points[:, None, 0] - tap_points[None, :, 0],
                                  points[:, None, 1] - tap_points[None, :, 1]), axis=1)
        index = int(np.argmax(nearest))
        if nearest[index] > worst:
            worst, worst_cell = float(nearest[index]), block[index][0]
    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"tap_distance: {verdict}, every cell within {worst:.2f} um of a tap (limit {args.limit:.1f} um), "
          f"farthest {worst_cell}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
