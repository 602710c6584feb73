#!/usr/bin/env python3
"""Draw the global router's congestion report over the macros of a DEF, as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    return dbu, die, components


def macro_boxes(components, dbu, sizes):
    boxes = []
    pattern = r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orientation in re.findall(pattern, components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((x0, y0, x0 + width, y0 + height))
    return boxes


def read_congestion(path):
    cells = []
    capacity = usage = None
    for line in Path(path).read_text().splitlines():
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            capacity, usage = map(int, match.groups())
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if capacity is None:
                sys.exit(f"error: {path}: a bbox without capacity and usage")
            cells.append((tuple(map(float, match.groups())), usage / max(capacity, 1)))
            capacity = usage = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"CLASS\s+BLOCK", body) and size:
                sizes[name] = tuple(map(float, size.groups()))
    return sizes


class Picture:
    """The die on a dark ground, y up, with boxes in um filled in colour."""

    def __init__(self, die, width):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.pixels = bytearray([24, 24, 24] * self.width * self.height)

    def fill(self, box, colour):
        die, scale = self.die, self.scale
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(self.width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(self.height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    def write(self, path):
        write_png(path, self.width, self.height, self.pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros to draw")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    dbu, die, components = read_def(args.def_file)
    boxes = macro_boxes(components, dbu, sizes)
    cells = read_congestion(args.report)

    picture = Picture(die, args.width)
    fill = picture.fill
    for box in boxes:
        fill(box, (90, 110, 140))
    # yellow at capacity, red at 1.5 times capacity and above
    for box, ratio in sorted(cells, key=lambda cell: cell[1]):
        share = min(max((ratio - 1.0) / 0.5, 0.0), 1.0)
        fill(box, (255, int(230 * (1.0 - share)), 0))
    picture.write(args.output)
    print(f"congestion map: {len(cells)} gcells over capacity, {len(boxes)} macros, {args.output}")


if __name__ == "__main__":
    main()
