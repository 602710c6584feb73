#!/usr/bin/env python3
"""Draw the cells that an ECO added to a routed DEF, over its macros, as a PNG."""

import argparse
import re

from congestion_map import Picture, macro_boxes, macro_sizes, read_def

FILL = re.compile(r"sg13g2_(fill|decap)_")


def placed(components):
    cells = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        if not FILL.match(master):
            cells[name] = (master, int(x), int(y))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the released block")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros to draw")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    _, _, start_components = read_def(args.start)
    dbu, die, components = read_def(args.final)
    before = placed(start_components)
    after = placed(components)
    added = {name: cell for name, cell in after.items() if name not in before}
    if not added:
        raise SystemExit("error: the final DEF adds no cell to the start")

    picture = Picture(die, args.width)

    for box in macro_boxes(components, dbu, sizes):
        picture.fill(box, (90, 110, 140))
    # registers orange, every other new cell white, each drawn 3 pixels wide
    for master, x, y in added.values():
        colour = (255, 150, 0) if "dfrbp" in master else (240, 240, 240)
        half = 1.5 / picture.scale
        picture.fill((x / dbu - half, y / dbu - half, x / dbu + half, y / dbu + half), colour)
    picture.write(args.output)
    print(f"eco map: {len(added)} cells added, {args.output}")


if __name__ == "__main__":
    main()
