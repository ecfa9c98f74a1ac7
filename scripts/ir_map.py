#!/usr/bin/env python3
"""Static drop maps and table of both rails from a sign-off run"""
import argparse
import csv
import json
import pathlib
import sys
import textwrap
import tomllib

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from heatmap_png import colour, colour_bar, draw_text, macro_boxes, text_width, write_png  # noqa: E402

RAILS = (("VDD", False), ("VSS", True))
TABLE_BEGIN = ".. Table written by scripts/ir_map.py (make ir_maps). Edit the script, not the table."
TABLE_END = ".. End of the table written by scripts/ir_map.py."

EMPTY = (215, 215, 215)
OUTLINE = (40, 40, 40)
LANDING = (255, 255, 255)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def read_drops(path, supply, ground):
    # Take each pin's drop from its rail in mV
    names, points = [], []
    with path.open() as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            names.append(row["Instance"])
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    if not points:
        sys.exit(f"ir_map: {path} holds no voltage")
    return names, np.array(points)


def read_sources(path):
    # Take each rail's feed points in x, and group them into landings more
    # than 2 um apart
    sources = tomllib.loads(path.read_text())["power"]["sources"]
    feeds, landings = {}, {}
    for net, points in sources.items():
        xs = sorted(point[1] for point in points)
        y = points[0][2]
        groups = [[xs[0]]]
        for x in xs[1:]:
            if x - groups[-1][-1] > 2.0:
                groups.append([])
            groups[-1].append(x)
        feeds[net] = np.array(xs)
        landings[net] = [((group[0] + group[-1]) / 2, y) for group in groups]
    return feeds, landings


def nearest_feed(x, feeds):
    # Find the rail's nearest feed point in x, and whether the point lies
    # beyond the outer landings
    nearest = feeds[np.abs(feeds - x).argmin()]
    return nearest, abs(x - nearest), x < feeds.min() or x > feeds.max()


def rail_map(drops, die, boxes, landings, worst, arguments, full_scale):
    # Keep the worst scaled drop of each bin
    scale = arguments.scale
    per_um = scale / arguments.bin_um
    columns = int(np.ceil(die[0] / arguments.bin_um))
    rows = int(np.ceil(die[1] / arguments.bin_um))
    grid = np.full((rows, columns), -1.0)
    x_index = np.clip((drops[:, 0] / arguments.bin_um).astype(int), 0, columns - 1)
    y_index = np.clip((drops[:, 1] / arguments.bin_um).astype(int), 0, rows - 1)
    np.maximum.at(grid, (y_index, x_index), drops[:, 2] * arguments.factor)

    # Close small gaps between cells from their neighbours, so that only
    # halos and unplaced areas stay empty
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, neighbours, grid)

    # Fill each register file with the drop of its own supply pin
    for x0, y0, x1, y1 in boxes:
        inside = (drops[:, 0] >= x0) & (drops[:, 0] <= x1) & (drops[:, 1] >= y0) & (drops[:, 1] <= y1)
        if inside.any():
            top = drops[inside, 2].max() * arguments.factor
            grid[int(y0 / arguments.bin_um):int(np.ceil(y1 / arguments.bin_um)),
                 int(x0 / arguments.bin_um):int(np.ceil(x1 / arguments.bin_um))] = top

    # Colour by share of the limit, and scale up to pixels
    pixels = colour(np.clip(grid[::-1], 0, full_scale) / arguments.limit_mv * 100.0)
    pixels[grid[::-1] < 0] = EMPTY
    pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)
    height, width, _ = pixels.shape

    def frame(x0, y0, x1, y1, rgb):
        left, right = int(x0 * per_um), min(int(x1 * per_um), width - 1)
        top, bottom = max(height - 1 - int(y1 * per_um), 0), min(height - 1 - int(y0 * per_um), height - 1)
        pixels[top:bottom + 1, [left, right]] = rgb
        pixels[[top, bottom], left:right + 1] = rgb

    # Outline the die, the register files and the rail's bump landings
    frame(0, 0, die[0], die[1], OUTLINE)
    for x0, y0, x1, y1 in boxes:
        frame(x0, y0, x1, y1, OUTLINE)
    half = arguments.landing_um / 2
    for x, y in landings:
        frame(x - half, y - half, x + half, y + half, LANDING)

    # Ring the worst point
    x, y = int(worst[0] * per_um), height - 1 - int(worst[1] * per_um)
    for radius, rgb in ((7, WHITE), (6, BLACK), (5, BLACK)):
        angles = np.linspace(0, 2 * np.pi, 90)
        ring_x = np.clip((x + radius * np.cos(angles)).astype(int), 0, width - 1)
        ring_y = np.clip((y + radius * np.sin(angles)).astype(int), 0, height - 1)
        pixels[ring_y, ring_x] = rgb
    return pixels


def legend(width, net, arguments, full_scale):
    # Draw the colour bar in mV under the map, with the limit as a line across it
    size = 2
    strip = np.full((52, width, 3), 255, dtype=np.uint8)
    title = f"{net} drop at {arguments.factor:g} x peak power (mV)"
    draw_text(strip, 8, 22, title, size)
    bar_left = max(text_width(title, size) + 40, width // 2)
    bar_length = width - bar_left - 24
    bar_top, bar_height = 18, 12
    strip[bar_top:bar_top + bar_height, bar_left:bar_left + bar_length] = colour_bar(
        bar_length, bar_height, full_scale / arguments.limit_mv * 100.0)

    def position(mv):
        return bar_left + int(round(mv / full_scale * (bar_length - 1)))

    for mv in np.arange(0, full_scale + 0.01, arguments.tick_mv):
        x = position(mv)
        label = f"{mv:g}"
        strip[bar_top + bar_height:bar_top + bar_height + 4, x] = BLACK
        draw_text(strip, x - text_width(label, size) // 2, bar_top + bar_height + 6, label, size)

    x = position(arguments.limit_mv)
    strip[bar_top - 4:bar_top + bar_height + 4, x - 1:x + 2] = BLACK
    label = f"limit {arguments.limit_mv:g}"
    draw_text(strip, min(x - text_width(label, size) // 2, width - text_width(label, size) - 2), 0, label, size)
    return strip


def table_lines(rows, arguments, run):
    # Write one column a rail, at the workload's power and at the scaled power
    percent = 100.0 / (arguments.supply * 1000.0)
    factor = f"{arguments.factor:g}"
    figures = [
        ("Drop at the workload's power (sign-off)",
         lambda row: f"{row['drop']:.1f} mV ({row['drop'] * percent:.2f}%)"),
        (f"Drop at {factor} times that power",
         lambda row: f"{row['scaled']:.1f} mV ({row['scaled'] * percent:.2f}%)"),
        ("Limit", lambda row: f"{arguments.limit_mv:.1f} mV ({arguments.limit_mv * percent:.0f}%)"),
        ("Margin", lambda row: f"{arguments.limit_mv - row['scaled']:.1f} mV"),
        ("Worst point", lambda row: f"``{row['instance']}`` at ({row['x']:.1f}, {row['y']:.1f}) um"),
        ("Nearest feed point of the rail",
         lambda row: f"x = {row['feed']:.1f} um, {row['distance']:.1f} um away"
                     + (", beyond the outer landings" if row["outside"] else "")),
        (f"Other pins within {arguments.near_um:g} um in x, at {factor} times",
         lambda row: f"{row['near_low']:.1f} to {row['near_high']:.1f} mV"),
    ]
    lines = [
        TABLE_BEGIN,
        "",
    ] + textwrap.wrap(f"``make ir_maps`` wrote this table from {run}.", 76) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Figure",
    ] + [f"     - {row['net']}" for row in rows]
    for title, cell in figures:
        lines.append(f"   * - {title}")
        lines += [f"     - {cell(row)}" for row in rows]
    return lines + ["", TABLE_END]


def write_table(path, lines):
    # Replace the lines between the markers, or stop if they are missing
    text = path.read_text().splitlines()
    try:
        begin, end = text.index(TABLE_BEGIN), text.index(TABLE_END)
    except ValueError:
        sys.exit(f"ir_map: {path} has no table markers")
    path.write_text("\n".join(text[:begin] + lines + text[end + 1:]) + "\n")


def describe_run(run_dir):
    # Name the run by its folder and, from a full run, its power
    text = f"the sign-off run in ``{run_dir}``"
    report = run_dir / "report.json"
    if report.exists():
        power = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if power is not None:
            text += f", at the workload's {float(power):.1f} mW"
    return text


def die_size(def_path):
    # Read the die's upper corner in um
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                fields = line.replace("(", " ").replace(")", " ").split()
                return int(fields[3]) / units, int(fields[4]) / units
    sys.exit(f"ir_map: {def_path} has no die area")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder, with ir/NET.voltage.csv")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("doc"), help="folder of ir_NET.png")
    parser.add_argument("--table", type=pathlib.Path, help="document whose marked table is rewritten")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, help="layout, default the run's own")
    parser.add_argument("--sources", type=pathlib.Path, default=pathlib.Path("signoff/power_sources.toml"))
    parser.add_argument("--run-name", help="how the table names the run")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--factor", type=float, default=1.25, help="scale from the workload's power")
    parser.add_argument("--limit-mv", type=float, default=21.0, help="drop limit at the scaled power")
    parser.add_argument("--full-scale-mv", type=float, default=25.0)
    parser.add_argument("--tick-mv", type=float, default=5.0)
    parser.add_argument("--landing-um", type=float, default=16.0)
    parser.add_argument("--near-um", type=float, default=5.0, help="span of the pins compared with the worst")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    arguments = parser.parse_args()

    # Read the die, the register files and the landings
    def_path = arguments.def_path or arguments.run / "layout" / "final.def"
    print(f"ir_map: layout {def_path}")
    die = die_size(def_path)
    boxes = macro_boxes(def_path)
    feeds, landings = read_sources(arguments.sources)

    rows = []
    for net, ground in RAILS:
        path = arguments.run / "ir" / f"{net}.voltage.csv"
        print(f"ir_map: {net} from {path}")
        names, drops = read_drops(path, arguments.supply, ground)
        worst_index = int(drops[:, 2].argmax())
        worst = drops[worst_index]
        full_scale = max(arguments.full_scale_mv, worst[2] * arguments.factor)

        pixels = rail_map(drops, die, boxes, landings[net], worst, arguments, full_scale)
        pixels = np.concatenate([pixels, legend(pixels.shape[1], net, arguments, full_scale)])
        png = arguments.out / f"ir_{net}.png"
        write_png(png, pixels)

        # Describe the worst point by its feed and the pins beside it
        scaled = worst[2] * arguments.factor
        feed, distance, outside = nearest_feed(worst[0], feeds[net])
        near = np.abs(drops[:, 0] - worst[0]) <= arguments.near_um
        near[worst_index] = False
        instance = names[worst_index].replace("\\", "")
        rows.append({
            "net": net, "drop": worst[2], "scaled": scaled,
            "instance": instance, "x": worst[0], "y": worst[1],
            "feed": feed, "distance": distance, "outside": outside,
            "near_low": drops[near, 2].min() * arguments.factor,
            "near_high": drops[near, 2].max() * arguments.factor,
        })
        print(f"ir_map: {png}: worst {worst[2]:.1f} mV, {scaled:.1f} mV at {arguments.factor:g} times, "
              f"at {instance} ({worst[0]:.1f}, {worst[1]:.1f}) um, "
              f"{arguments.limit_mv - scaled:.1f} mV under the limit")

    if arguments.table:
        run = arguments.run_name or describe_run(arguments.run)
        write_table(arguments.table, table_lines(rows, arguments, run))
        print(f"ir_map: table in {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
