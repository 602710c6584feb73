#!/usr/bin/env python3
"""Place the rate buffer macros as two banks of facing pairs, centred in the core."""

import argparse
import math
import sys
from pathlib import Path

from outline import read_settings


def read_facts(path):
    facts = {"instance": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "instance":
            facts["instance"].append(words[1])
        else:
            facts[words[0]] = words[1:]
    return facts


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="core box, macro size, pin edge and instances")
    parser.add_argument("output", help="Tcl file of place_macro commands")
    parser.add_argument("--settings", default=Path(__file__).with_name("settings.tcl"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    channel = float(settings["macro_channel"])
    bank_gap = float(settings["macro_bank_gap"])
    column_gap = float(settings["macro_column_gap"])
    site_width = float(settings["site_width"])
    track = 0.42

    facts = read_facts(args.facts)
    core_x0, core_y0, core_x1, core_y1 = map(float, facts["core"])
    width, height = map(float, facts["size"])
    pin_edge = facts["pins"][0]
    instances = facts["instance"]
    if len(instances) != int(settings["macro_count"]):
        sys.exit(f"error: expected {settings['macro_count']} macros, found {len(instances)}")
    if pin_edge not in ("bottom", "top"):
        sys.exit(f"error: macro pins on the {pin_edge} edge, expected bottom or top")

    # upper row of a pair faces down into its channel, lower row faces up
    face_down = "R0" if pin_edge == "bottom" else "MX"
    face_up = "MX" if pin_edge == "bottom" else "R0"

    array_width = 2 * width + column_gap
    array_height = 4 * height + 2 * channel + bank_gap
    if array_width > core_x1 - core_x0 or array_height > core_y1 - core_y0:
        sys.exit("error: the macro array does not fit the core")
    west = snap((core_x0 + core_x1 - array_width) / 2, site_width)
    east = west + snap(width + column_gap, site_width)
    top = snap((core_y0 + core_y1 + array_height) / 2 - height, track)

    rows = []
    for pair in range(2):
        upper = top - pair * (2 * height + channel + bank_gap)
        lower = upper - channel - height
        rows.append((upper, face_down))
        rows.append((lower, face_up))

    # macro j of a bank holds word bits [32j+31:32j]. A channel takes the same word bits of both
    # banks, bank 0 above and bank 1 below it, so that the bank select and the write data of a bit
    # stay in one channel; the upper channel holds bits [63:0], the lower one [127:64]
    lines = []
    for index, name in enumerate(instances):
        bank, macro = divmod(index, 4)
        column = macro % 2
        y, orientation = rows[2 * (macro // 2) + bank]
        x = west if column == 0 else east
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation} -exact")
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
