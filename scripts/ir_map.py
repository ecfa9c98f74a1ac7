#!/usr/bin/env python3
"""Static drop map of one rail from the sign-off voltages"""
import argparse
import csv
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from heatmap_png import colour, write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", type=pathlib.Path, help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage, 0 for a ground rail")
    parser.add_argument("--limit-mv", type=float, default=16.8, help="drop drawn at 100%%")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    arguments = parser.parse_args()

    # read each pin's drop
    points = []
    with arguments.voltages.open() as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (arguments.supply - volts) if arguments.supply else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    if not points:
        sys.exit(f"ir_map: {arguments.voltages} holds no voltage")
    data = np.array(points)

    # keep the worst drop of each bin, as a share of the limit
    columns = int(np.ceil(data[:, 0].max() / arguments.bin_um)) + 1
    rows = int(np.ceil(data[:, 1].max() / arguments.bin_um)) + 1
    grid = np.zeros((rows, columns))
    x_index = (data[:, 0] / arguments.bin_um).astype(int)
    y_index = (data[:, 1] / arguments.bin_um).astype(int)
    np.maximum.at(grid, (y_index, x_index), data[:, 2])
    share = grid / arguments.limit_mv * 100.0

    pixels = colour(share[::-1])
    pixels = pixels.repeat(arguments.scale, axis=0).repeat(arguments.scale, axis=1)
    write_png(arguments.png, pixels)
    worst = data[data[:, 2].argmax()]
    print(f"ir_map: {arguments.png}: worst {worst[2]:.1f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um, "
          f"{100.0 * worst[2] / arguments.limit_mv:.0f}% of {arguments.limit_mv} mV")


if __name__ == "__main__":
    main()
