#!/usr/bin/env python3
"""Registers that a functional ECO adds, from the synthesized netlists before and after the change."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name: (master, {pin: net})."""
    text = open(path).read()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins)
    if not instances:
        sys.exit(f"error: no cell instances read from {path}")
    return instances


def is_register(master):
    return re.match(r"sg13g2_s?dfrbpq?_\d", master) is not None


def drivers(instances):
    table = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
                table[net] = (name, master, pin)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="synthesized netlist of the released RTL")
    parser.add_argument("after", help="synthesized netlist of the changed RTL")
    parser.add_argument("output", help="table of the added registers")
    parser.add_argument("--expect", type=int, help="number of added registers that the plan gives")
    args = parser.parse_args()

    before = read_netlist(args.before)
    after = read_netlist(args.after)
    old = {name for name, (master, _) in before.items() if is_register(master)}
    new = {name for name, (master, _) in after.items() if is_register(master)}
    lost = sorted(old - new)
    added = sorted(new - old)
    if lost:
        sys.exit(f"error: {len(lost)} released registers are missing after the change, such as {' '.join(lost[:5])}")
    if args.expect is not None and len(added) != args.expect:
        sys.exit(f"error: {len(added)} registers added, the plan gives {args.expect}")

    driven = drivers(after)
    rows = []
    for name in added:
        master, pins = after[name]
        data = pins.get("D")
        source = driven.get(data)
        # a register fed straight from another register is a pipeline stage; anything else is built by hand
        data_register = source[0] if source and is_register(source[1]) else "-"
        clock = pins.get("CLK")
        clock_source = driven.get(clock)
        gate = clock_source[0] if clock_source and clock_source[1].startswith("sg13g2_slgcp") else "-"
        # a released register on the same clock net gives the leaf, the reset and the place
        siblings = sorted(other for other in old if after[other][1].get("CLK") == clock)
        if not siblings:
            sys.exit(f"error: no released register shares the clock of {name}")
        sibling = min(siblings, key=lambda other: (common_prefix(other, name), other))
        reset = "yes" if "RESET_B" in pins and driven.get(pins["RESET_B"], ("", "", ""))[2] != "L_HI" else "no"
        rows.append((name, master, data_register, gate, sibling, reset))

    with open(args.output, "w") as table:
        table.write("register\tmaster\tdata_register\tclock_gate\tsibling\treset\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"eco registers: {len(rows)} added, none lost, written to {args.output}")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return -length


if __name__ == "__main__":
    main()
