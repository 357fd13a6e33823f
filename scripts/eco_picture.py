#!/usr/bin/env python3
"""Draws a routed layout's placement with the cells of a change marked, as a PNG.

Standard cells are shown by their density in grey, memories in blue, and the
cells whose names match the given patterns in red.

Usage: eco_picture.py DEF OUT.png WIDTH --lef LEF.. --mark PATTERN.. [--mark-size PIXELS]
"""

import argparse
import fnmatch
import re
import struct
import sys
import zlib

import numpy as np


def read_def(path):
    units = 1000
    die = None
    cells = []
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    name, master, x, y = found.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y)))
    if die is None:
        sys.exit(f"eco_picture: no DIEAREA in {path}")
    return units, die, cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) +
                  chunk(b"IEND", b""))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("out_path")
    parser.add_argument("width", type=int)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--mark", nargs="+", required=True)
    parser.add_argument("--mark-size", type=int, default=3)
    arguments = parser.parse_args()
    width, patterns = arguments.width, arguments.mark
    units, (x0, y0, x1, y1), cells = read_def(arguments.def_path)
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    sizes = read_sizes(arguments.lef)

    density = np.zeros((height, width))
    marked = []
    memories = []
    for name, master, x, y in cells:
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        column = min(width - 1, int((x - x0) * scale))
        row = min(height - 1, int((y - y0) * scale))
        if master in sizes and not master.startswith("sg13g2_"):
            memories.append((master, column, row))
            continue
        density[row, column] += 1
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            marked.append((column, row))
    if not marked:
        sys.exit("eco_picture: no cell matches the patterns")

    # grey by density, white where empty
    level = np.clip(density / max(1.0, np.percentile(density[density > 0], 95)), 0, 1)
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    grey = (235 - 150 * level).astype(np.uint8)
    for channel in range(3):
        image[:, :, channel] = np.where(density > 0, grey, 255)

    # memories by their LEF outline; a flipped one still covers the same box from its origin
    for master, column, row in memories:
        size = sizes[master]
        w = int(size[0] * units * scale)
        h = int(size[1] * units * scale)
        image[row:row + h, column:column + w] = (150, 170, 215)

    # marked cells, three pixels wide unless told; a wider mark gets a dark ring to stand out
    half = arguments.mark_size // 2
    for column, row in marked:
        if half > 1:
            image[max(0, row - half - 1):row + half + 2, max(0, column - half - 1):column + half + 2] = (60, 0, 0)
        image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = (220, 30, 30)

    write_png(arguments.out_path, np.ascontiguousarray(image[::-1]))
    print(f"eco_picture: {len(marked)} marked cells of {len(cells)}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
