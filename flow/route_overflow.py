#!/usr/bin/env python3
"""Overflow of the last global route, from the router's markers that the routing stage writes out.

Exits with 0 when no track is over capacity, 1 on an overflow and 2 when the file can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER = ["category", "comment", "xmin", "ymin", "xmax", "ymax"]
DIRECTIONS = {"Horizontal congestion": "horizontal", "Vertical congestion": "vertical"}
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")


class Unreadable(Exception):
    pass


def read_markers(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))
    if len(lines) < 2:
        raise Unreadable(f"{len(lines)} lines, at least the count and the header were expected")
    count = lines[0].split("\t")
    if len(count) != 2 or count[0] != "markers" or not re.fullmatch(r"none|\d+", count[1]):
        raise Unreadable(f"line 1 is not a marker count: {lines[0]!r}")
    if lines[1].split("\t") != HEADER:
        raise Unreadable(f"line 2 is not the header: {lines[1]!r}")

    # the router writes no category when nothing is over capacity, and never an empty one
    rows = lines[2:]
    if count[1] == "none":
        if rows:
            raise Unreadable(f"{len(rows)} markers under a count of none")
        return []
    if int(count[1]) == 0:
        raise Unreadable("a marker category without markers")
    if len(rows) != int(count[1]):
        raise Unreadable(f"{len(rows)} markers under a count of {count[1]}")

    markers = []
    for number, line in enumerate(rows, 3):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Unreadable(f"line {number} has {len(fields)} fields: {line!r}")
        category, comment, *corners = fields
        if category not in DIRECTIONS:
            raise Unreadable(f"line {number}: unknown marker category {category!r}")
        match = COMMENT.fullmatch(comment)
        if not match:
            raise Unreadable(f"line {number}: comment {comment!r} gives no overflow")
        tracks = int(match.group(3))
        if tracks < 1:
            raise Unreadable(f"line {number}: a marker of {tracks} tracks")
        try:
            xmin, ymin, xmax, ymax = (float(value) for value in corners)
        except ValueError:
            raise Unreadable(f"line {number}: corners {corners} are not numbers")
        if not (xmin < xmax and ymin < ymax):
            raise Unreadable(f"line {number}: empty box {corners}")
        markers.append((DIRECTIONS[category], tracks, (xmin, ymin, xmax, ymax)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("markers", help="markers of the last global route (the stage's _overflow.tsv)")
    parser.add_argument("--allow", action="store_true", help="an overflow is reported but does not fail")
    args = parser.parse_args()

    try:
        markers = read_markers(args.markers)
    except Unreadable as error:
        print(f"route: global route overflow unknown, {args.markers}: {error}")
        return 2
    tracks = sum(marker[1] for marker in markers)
    if not tracks:
        print("route: global route overflow 0 tracks")
        return 0

    gcells = len({marker[2] for marker in markers})
    directions = ", ".join(f"{sum(marker[1] for marker in markers if marker[0] == direction)} {direction}"
                           for direction in sorted(set(DIRECTIONS.values())))
    worst = max(markers, key=lambda marker: marker[1])
    print(f"route: global route overflow {tracks} tracks ({directions}) in {gcells} gcells, "
          f"worst {worst[1]} at ({worst[2][0]:.1f}, {worst[2][1]:.1f}) um")
    if args.allow:
        print("route: overflow allowed for this run")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
