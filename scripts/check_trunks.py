#!/usr/bin/env python3
"""Hold the routed clock trunks to Metal4 and Metal5 at double width.

Usage: check_trunks.py ROUTED.def [--lef CELLS.lef ...]

A trunk net is a net of a clock tree, traced from a clock port through buffers and inverters, that drives no
register or clock gate. The nets that drive registers and clock gates are the leaf level and are not judged.
"""
import argparse
import os
import pathlib
import re
import sys

from layout_files import Def, ParseError, read_lef_layers, read_lef_macros, wire_length

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef"
CELL_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"

CLOCK_PORTS = ("lclk", "dsi_byteclk", "rclk")
TRUNK_LAYERS = ("Metal4", "Metal5")
# a pin is reached from the trunk layers by a via stack; the router may add a short stub at each end
ACCESS_UM = 2.0
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")


def clock_trees(design, masters):
    """Clock -> list of (net, is_trunk), from each clock port through buffers and inverters."""
    nets = {net["name"]: net for net in design.nets()}
    by_pin = {}
    for net in nets.values():
        for instance, pin in net["connections"]:
            by_pin[(instance, pin)] = net["name"]

    def direction(instance, pin):
        master = masters.get(design.components[instance]["master"])
        if master is None or pin not in master["pins"]:
            raise ParseError(f"no LEF pin {pin} on {design.components[instance]['master']}")
        return master["pins"][pin]["direction"]

    trees = {}
    for clock in CLOCK_PORTS:
        start = by_pin.get(("PIN", clock))
        if start is None:
            continue
        found = []
        queue = [start]
        seen = set()
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            trunk = True
            for instance, pin in nets[name]["connections"]:
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                master = design.components[instance]["master"]
                if REPEATER.match(master):
                    outputs = [pin_name for pin_name, item in masters[master]["pins"].items()
                               if item["direction"] == "OUTPUT"]
                    queue += [by_pin[(instance, out)] for out in outputs if (instance, out) in by_pin]
                elif masters[master]["class"] != "BLOCK":
                    trunk = False
            found.append((nets[name], trunk))
        trees[clock] = found
    return trees


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    try:
        widths = dict(read_lef_layers(TECH_LEF))
        masters = read_lef_macros([CELL_LEF, SRAM_LEF] + args.lef)
        design = Def(args.def_file)
        trees = clock_trees(design, masters)
        if not trees:
            raise ParseError(f"none of the clock ports {' '.join(CLOCK_PORTS)} has a net")
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        print(f"trunks: FAIL, cannot read the inputs: {error}")
        return 1

    problems = []
    summary = []
    print(f"{'clock':12s} {'trunk nets':>10s} {'layer':8s} {'width um':>8s} {'length um':>10s}")
    for clock, tree in trees.items():
        trunks = [net for net, trunk in tree if trunk]
        if not trunks:
            problems.append(f"{clock} has no trunk net")
        lengths = {}
        for net in trunks:
            rule = design.rules.get(net["rule"], {}) if net["rule"] else {}
            if net["rule"] and net["rule"] not in design.rules:
                problems.append(f"{net['name']} names the unknown rule {net['rule']}")
            routed = [wire for wire in net["wires"] if wire_length(wire["points"]) > 0]
            if not routed:
                problems.append(f"{net['name']} ({clock}) has no routed wire")
            for wire in routed:
                length = design.um(wire_length(wire["points"]))
                layer = wire["layer"]
                default = widths.get(layer)
                width = default if wire["taper"] or layer not in rule else design.um(rule[layer])
                if layer not in TRUNK_LAYERS:
                    kind = "access" if length <= ACCESS_UM else "wrong layer"
                    if kind == "wrong layer":
                        problems.append(f"{net['name']} ({clock}) runs {length:.1f} um on {layer}")
                    key = (f"{layer} ({kind})", width)
                else:
                    if default is None or width < 2 * default - 1e-6:
                        problems.append(f"{net['name']} ({clock}) is {width:.2f} um wide on {layer}")
                    key = (layer, width)
                lengths[key] = lengths.get(key, 0.0) + length
        for (layer, width), length in sorted(lengths.items()):
            print(f"{clock:12s} {len(trunks):10d} {layer:8s} {width:8.2f} {length:10.1f}")
        if not lengths:
            print(f"{clock:12s} {len(trunks):10d} {'-':8s} {'-':>8s} {0.0:10.1f}")
        access = sum(length for (layer, width), length in lengths.items() if layer.endswith("(access)"))
        whole = sum(lengths.values()) - access
        double = sum(length for (layer, width), length in lengths.items()
                     if layer in TRUNK_LAYERS and width >= 2 * widths[layer] - 1e-6)
        summary.append(f"{clock:12s} {whole:8.1f} um of trunk, {double:8.1f} um on Metal4/Metal5 at double width "
                       f"({100.0 * double / whole if whole else 0.0:.2f} %), {access:.1f} um of pin access")
    for line in summary:
        print(line)

    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    print("trunks: PASS" if not problems else f"trunks: FAIL ({len(problems)} problems)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
