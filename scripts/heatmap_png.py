#!/usr/bin/env python3
"""Heat map picture"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

# Colour scale from cold to hot, at 0, 50, 80, 100 and over 100 percent
SCALE = [(0, (20, 20, 60)), (50, (30, 120, 200)), (80, (240, 220, 40)),
         (100, (230, 60, 30)), (120, (255, 255, 255))]


def colour(values):
    out = np.zeros(values.shape + (3,))
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        share = np.clip((values - low) / (high - low), 0, 1)[..., None]
        inside = ((values >= low) & (values < high))[..., None]
        out = np.where(inside, np.array(low_rgb) + share * (np.array(high_rgb) - np.array(low_rgb)), out)
    out = np.where((values >= SCALE[-1][0])[..., None], np.array(SCALE[-1][1]), out)
    return out.astype(np.uint8)


# Glyphs of 5 x 7 pixels for map labels, one row after another
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "####.|....#|....#|.###.|....#|....#|####.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "D": "####.|#...#|#...#|#...#|#...#|#...#|####.",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#.#.#|#.#.#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|####.|#....|#....",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
}


def text_width(text, size):
    return len(text) * 6 * size - size


def draw_text(pixels, left, top, text, size=2, rgb=(0, 0, 0)):
    # Stamp each glyph at size pixels a dot, one column apart
    for index, character in enumerate(text):
        rows = GLYPHS[character].split("|")
        for row, line in enumerate(rows):
            for column, dot in enumerate(line):
                if dot == "#":
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    pixels[y:y + size, x:x + size] = rgb


def colour_bar(length, thickness, full_scale):
    # Draw a ramp from 0 to full_scale percent, left to right
    ramp = np.linspace(0.0, full_scale, length)
    return colour(np.tile(ramp, (thickness, 1)))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def macro_boxes(def_path):
    # Outline the macros, whose size is read from their LEF name
    sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
    boxes = []
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            match = re.search(r"- \S+ (fakeregfile_\w+) \+ \w+ \( (\d+) (\d+) \)", line)
            if match:
                width, height = sizes[match.group(1)]
                x, y = int(match.group(2)) / 1000, int(match.group(3)) / 1000
                boxes.append((x, y, x + width, y + height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="heat map as x0,y0,x1,y1,value rows")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_path", help="layout whose macros are outlined")
    parser.add_argument("--scale", type=int, default=8, help="pixels per bin")
    args = parser.parse_args()

    with open(args.csv) as stream:
        rows = [[float(value) for value in row] for row in list(csv.reader(stream))[1:]]
    if not rows:
        print(f"heatmap_png: {args.csv} holds no bins")
        return 1
    step = rows[0][3] - rows[0][1]
    columns = int(round(max(r[2] for r in rows) / step))
    lines = int(round(max(r[3] for r in rows) / step))
    values = np.zeros((lines, columns))
    for x0, y0, x1, y1, value in rows:
        values[lines - 1 - int(round(y0 / step)), int(round(x0 / step))] = value
    pixels = np.repeat(np.repeat(colour(values), args.scale, axis=0), args.scale, axis=1)

    if args.def_path:
        per_um = args.scale / step
        height = pixels.shape[0]
        for x0, y0, x1, y1 in macro_boxes(args.def_path):
            left, right = int(x0 * per_um), min(int(x1 * per_um), pixels.shape[1] - 1)
            top, bottom = max(height - 1 - int(y1 * per_um), 0), height - 1 - int(y0 * per_um)
            pixels[top:bottom + 1, [left, right]] = 255
            pixels[[top, bottom], left:right + 1] = 255

    write_png(args.png, pixels)
    print(f"heatmap_png: {args.png}, {columns} x {lines} bins, highest {values.max():.0f}%, "
          f"{100.0 * (values >= 100).mean():.1f}% of bins at 100% or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
