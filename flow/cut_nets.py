#!/usr/bin/env python3
"""Count the nets that cross the SRAM array's column gap and channels, from the router's guides."""

import argparse
import re
import sys
from pathlib import Path

from congestion_map import macro_boxes, read_def
from outline import read_settings

VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")


def read_lef_sizes(path):
    sizes = {}
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(),
                                          re.S | re.M):
        sizes[name] = (float(width), float(height))
    return sizes


def read_guides(path, dbu):
    nets = {}
    name = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if name is None:
            name = words[0]
            nets[name] = []
        elif words[0] == "(":
            continue
        elif words[0] == ")":
            name = None
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(value) / dbu for value in words[:4])
            nets[name].append((words[4], x0, y0, x1, y1))
        else:
            raise SystemExit(f"error: {path}:{number}: not a guide: {line!r}")
    if name is not None:
        raise SystemExit(f"error: {path} ends inside the guides of {name}")
    return nets


def read_tracks(text, dbu):
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;",
                                                      text, re.M):
        tracks[(layer, axis)] = (int(start) / dbu, int(count), int(step) / dbu)
    return tracks


def read_straps(text, dbu, length):
    """Supply wires of at least this length, as layer, axis across them, low and high edge."""
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    straps = []
    if not section:
        return straps
    pattern = r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \w+ )?\( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+)"
    for layer, width, x0, y0, x1, y1 in re.findall(pattern, section.group(1)):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = int(width) / 2 / dbu
        if y0 == y1 and abs(x1 - x0) / dbu >= length:
            straps.append((layer, "Y", y0 / dbu - half, y0 / dbu + half))
        elif x0 == x1 and abs(y1 - y0) / dbu >= length:
            straps.append((layer, "X", x0 / dbu - half, x0 / dbu + half))
    return straps


def tracks_in(tracks, straps, layer, axis, low, high):
    """Tracks of a layer strictly inside a span, less those within half a pitch of a strap."""
    start, count, step = tracks[(layer, axis)]
    free = 0
    for index in range(count):
        position = start + index * step
        if not low < position < high:
            continue
        if any(strap[0] == layer and strap[1] == axis and strap[2] - step / 2 < position < strap[3] + step / 2
               for strap in straps):
            continue
        free += 1
    return free


def array_spaces(boxes):
    """Column gap and the two channels, from the eight macro boxes."""
    if len(boxes) != 8:
        raise SystemExit(f"error: {len(boxes)} macros, expected 8")
    columns = sorted({round(box[0], 3) for box in boxes})
    rows = sorted({round(box[1], 3) for box in boxes})
    if len(columns) != 2 or len(rows) != 4:
        raise SystemExit(f"error: macros stand in {len(columns)} columns and {len(rows)} rows, expected 2 and 4")
    west = [box for box in boxes if round(box[0], 3) == columns[0]]
    east = [box for box in boxes if round(box[0], 3) == columns[1]]
    by_row = sorted(west, key=lambda box: box[1])
    gap = (max(box[2] for box in west), min(box[1] for box in boxes),
           min(box[0] for box in east), max(box[3] for box in boxes))
    x0 = min(box[0] for box in boxes)
    x1 = max(box[2] for box in boxes)
    lower = (x0, by_row[0][3], x1, by_row[1][1])
    upper = (x0, by_row[2][3], x1, by_row[3][1])
    return {"column gap": ("y", gap), "lower channel": ("x", lower), "upper channel": ("x", upper)}


def count_cuts(nets, space, along, gcell, origin):
    """Nets across each gcell edge of a space: along y for the gap (vertical layers), along x for a channel."""
    x0, y0, x1, y1 = space
    layers = VERTICAL if along == "y" else HORIZONTAL
    low, high = (y0, y1) if along == "y" else (x0, x1)
    first = int((low - origin) // gcell) + 1
    cuts = []
    position = origin + first * gcell
    while position < high:
        cuts.append(position)
        position += gcell
    counts = {cut: {layer: set() for layer in layers} for cut in cuts}
    for name, guides in nets.items():
        for layer, gx0, gy0, gx1, gy1 in guides:
            if layer not in layers:
                continue
            if along == "y":
                middle = (gx0 + gx1) / 2
                if not (x0 < middle < x1) or gx1 - gx0 > gcell * 1.5:
                    continue
                span = (gy0, gy1)
            else:
                middle = (gy0 + gy1) / 2
                if not (y0 < middle < y1) or gy1 - gy0 > gcell * 1.5:
                    continue
                span = (gx0, gx1)
            for cut in cuts:
                if span[0] < cut < span[1]:
                    counts[cut][layer].add(name)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the routed stage, for the macros and tracks")
    parser.add_argument("guides", help="guides of the last global route")
    parser.add_argument("--lef", required=True, help="the SRAM's LEF, for its size")
    parser.add_argument("--settings", default=Path(__file__).with_name("settings.tcl"))
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--table", help="write every cut to this file, tab-separated")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    adjustment = {layer: float(settings["route_adjustment"]) for layer in VERTICAL + HORIZONTAL}
    for layer in (settings["clock_trunk_bottom"], settings["clock_trunk_top"]):
        adjustment[layer] = float(settings["route_adjustment_upper"])
    dbu, die, components = read_def(args.def_file)
    text = Path(args.def_file).read_text()
    tracks = read_tracks(text, dbu)
    straps = read_straps(text, dbu, 100.0)
    boxes = macro_boxes(components, dbu, read_lef_sizes(args.lef))
    nets = read_guides(args.guides, dbu)
    if not nets:
        raise SystemExit(f"error: {args.guides} holds no guides")

    rows = []
    for name, (along, space) in array_spaces(boxes).items():
        x0, y0, x1, y1 = space
        layers = VERTICAL if along == "y" else HORIZONTAL
        if along == "y":
            capacity = {layer: tracks_in(tracks, straps, layer, "X", x0, x1) for layer in layers}
            size = x1 - x0
        else:
            capacity = {layer: tracks_in(tracks, straps, layer, "Y", y0, y1) for layer in layers}
            size = y1 - y0
        usable = sum(capacity[layer] * (1 - adjustment[layer]) for layer in layers)
        counts = count_cuts(nets, space, along, args.gcell, 0.0)
        if not counts:
            raise SystemExit(f"error: no gcell edge crosses the {name}")
        totals = {cut: len(set().union(*per_layer.values())) for cut, per_layer in counts.items()}
        worst = max(totals, key=totals.get)
        for cut, per_layer in counts.items():
            rows.append([name, f"{cut:.1f}", str(totals[cut])] + [str(len(per_layer[layer])) for layer in layers])
        axis = "y" if along == "y" else "x"
        print(f"{name:14s} {size:6.2f} um: worst cut at {axis} {worst:.1f} um, {totals[worst]} nets "
              f"against {usable:.0f} usable tracks ({100 * totals[worst] / usable:.0f}%)")
        for layer in layers:
            busiest = max(counts, key=lambda cut: len(counts[cut][layer]))
            print(f"{'':14s} {layer}: worst {len(counts[busiest][layer])} of {capacity[layer] * (1 - adjustment[layer]):.0f} "
                  f"usable tracks at {axis} {busiest:.1f} um")
    if args.table:
        with open(args.table, "w") as table:
            table.write("space\tcut_um\tnets\tlayer_a\tlayer_b\n")
            for row in rows:
                table.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
