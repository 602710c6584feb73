#!/usr/bin/env python3
"""Share of registers behind a clock gate, per unit of a gate-level netlist."""

import argparse
import re
import sys
from collections import defaultdict

# units that must be gated: instance, minimum share, reason
REQUIRED_UNITS = [
    ("u_ring_node", 0.80, "settings, counter copies and flags load only on ring writes and snapshots"),
    ("u_lane_enc0", 0.80, "encoder stages hold D10.2 while the link is off"),
    ("u_lane_enc1", 0.80, "encoder stages hold D10.2 in one-lane mode"),
    ("u_lane_enc2", 0.80, "encoder stages hold D10.2 in one- and two-lane modes"),
    ("u_lane_enc3", 0.80, "encoder stages hold D10.2 in one- and two-lane modes"),
    ("u_lane_merge", 0.80, "merged bytes hold zero between bursts"),
    ("u_dsi_events", 0.80, "error counters move only on an event or a clear"),
    ("u_link_events", 0.80, "error counters move only on an event or a clear"),
    ("u_lane_align0", 0.75, "buffer entries load only on a lane write"),
    ("u_lane_align1", 0.75, "buffer entries load only on a lane write"),
    ("u_lane_align2", 0.75, "buffer entries load only on a lane write"),
    ("u_lane_align3", 0.75, "buffer entries load only on a lane write"),
]

TOP_UNIT = "(top)"


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# liberty: cell classes and pin directions
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\{)|(\})|(\w+)\s*\(([^)]*)\)\s*;', re.S)


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    text = strip_comments(open(path).read())
    for match in LIBERTY_TOKEN.finditer(text):
        group, group_name, attribute, value, open_brace, close_brace = match.group(1, 2, 3, 4, 5, 6)
        if group:
            name = group_name.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"name": name, "inputs": [], "outputs": [], "function": {}, "clock_pins": [],
                        "sequential": None, "gate": False}
                cells[name] = cell
            elif group == "pin" and cell is not None and len(stack) == 3:
                pin = name
            elif group in ("ff", "latch") and cell is not None and len(stack) == 3:
                cell["sequential"] = group
            elif group == "statetable" and cell is not None and len(stack) == 3 and cell["sequential"] is None:
                cell["sequential"] = "statetable"
        elif attribute:
            value = value.strip().strip('"')
            if cell is not None and len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["gate"] = True
            if pin is not None and len(stack) == 3:
                if attribute == "direction":
                    if value == "input":
                        cell["inputs"].append(pin)
                    elif value == "output":
                        cell["outputs"].append(pin)
                elif attribute == "function":
                    cell["function"][pin] = value.replace(" ", "")
                elif attribute == "clock" and value == "true":
                    cell["clock_pins"].append(pin)
        elif open_brace:
            stack.append("{")
        elif close_brace:
            if not stack:
                raise ParseError(f"{path}: unbalanced braces")
            ended = stack.pop()
            if ended == "pin" and len(stack) == 2:
                pin = None
            elif ended == "cell" and len(stack) == 1:
                cell = None
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise ParseError(f"{path}: no cells")
    return cells


def literal(function):
    # strip negations and enclosing parentheses, as in !(A), (A)' or A
    while True:
        if function.startswith("!"):
            function = function[1:]
        elif function.endswith("'"):
            function = function[:-1]
        elif function.startswith("(") and function.endswith(")") and "(" not in function[1:-1]:
            function = function[1:-1]
        else:
            return function


def is_repeater(cell):
    if cell["sequential"] or cell["gate"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return False
    function = cell["function"].get(cell["outputs"][0], "")
    return literal(function) == cell["inputs"][0]


# verilog netlist: one flat module of cell instances
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
SIMPLE_NET = re.compile(r"^[^\s{}()=&|^~!+\-*/?:]+$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
CONNECTION = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)", re.S)


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0] + "".join(expression[1:].split()[1:])
    return re.sub(r"\s+", "", expression)


def split_statements(body):
    # escaped names may hold ';', so split outside them
    statements = []
    current = []
    i = 0
    while i < len(body):
        char = body[i]
        if char == "\\":
            end = i
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[i:end])
            i = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        i += 1
    tail = "".join(current).strip()
    if tail:
        statements.append(tail)
    return [statement for statement in statements if statement]


def read_netlist(path, cells):
    text = strip_comments(open(path).read())
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise ParseError(f"{path}: {len(modules)} modules, a flat netlist has one")
    top, body = modules[0]
    header_end = body.find(";")
    if header_end < 0:
        raise ParseError(f"{path}: module {top} has no port list")
    inputs = set()
    drivers = {}
    aliases = {}
    instances = []
    unknown_cells = defaultdict(int)
    for statement in split_statements(body[header_end + 1:]):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            names = statement.split(None, 1)[1] if " " in statement else ""
            bits = None
            found = RANGE.search(names)
            if found:
                high, low = int(found.group(1)), int(found.group(2))
                bits = range(min(high, low), max(high, low) + 1)
                names = names[:found.start()] + names[found.end():]
            if keyword == "input":
                for name in re.findall(IDENTIFIER, names):
                    base = net_name(name)
                    if bits is None:
                        inputs.add(base)
                    else:
                        inputs.update(f"{base}[{bit}]" for bit in bits)
            continue
        if keyword == "assign":
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not found:
                raise ParseError(f"{path}: assign not read: {statement[:80]}")
            left, right = found.groups()
            if "{" in left or "{" in right:
                left_parts = [net_name(part) for part in left.strip("{} \n").split(",")]
                right_parts = [net_name(part) for part in right.strip("{} \n").split(",")]
                if len(left_parts) != len(right_parts):
                    raise ParseError(f"{path}: assign widths differ: {statement[:80]}")
            else:
                left_parts, right_parts = [net_name(left)], [net_name(right)]
            for target, source in zip(left_parts, right_parts):
                if not (SIMPLE_NET.match(target) and (SIMPLE_NET.match(source) or CONSTANT.match(source))):
                    raise ParseError(f"{path}: assign not read: {statement[:80]}")
                aliases[target] = source
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise ParseError(f"{path}: statement not read: {statement[:80]}")
        cell_name, instance_name, connections_text = found.groups()
        cell_name = net_name(cell_name)
        instance_name = net_name(instance_name)
        connections = {}
        position = 0
        for connection in CONNECTION.finditer(connections_text):
            if connections_text[position:connection.start()].strip(" \n,"):
                raise ParseError(f"{path}: connection of {instance_name} not read")
            position = connection.end()
            connections[net_name(connection.group(1))] = net_name(connection.group(2)) if connection.group(2) else None
        if connections_text[position:].strip(" \n,"):
            raise ParseError(f"{path}: connection of {instance_name} not read")
        cell = cells.get(cell_name)
        if cell is None:
            unknown_cells[cell_name] += 1
            continue
        for pin in cell["outputs"]:
            net = connections.get(pin)
            if net:
                if net in drivers:
                    raise ParseError(f"{path}: net {net} has two drivers")
                drivers[net] = (instance_name, cell_name, pin)
        instances.append((instance_name, cell_name, connections))
    return {"top": top, "inputs": inputs, "drivers": drivers, "aliases": aliases,
            "instances": instances, "unknown_cells": dict(unknown_cells)}


def clock_source(net, netlist, cells, gate_cell):
    """Follow a clock net back through repeaters: ('gate', name), ('port', name) or ('logic', name)."""
    seen = set()
    connections_of = netlist["connections"]
    while True:
        if net in seen:
            raise ParseError(f"clock loop at net {net}")
        seen.add(net)
        if net in netlist["aliases"]:
            net = netlist["aliases"][net]
            continue
        if net in netlist["inputs"]:
            return "port", net
        driver = netlist["drivers"].get(net)
        if driver is None:
            raise ParseError(f"clock net {net} has no driver")
        instance_name, cell_name, pin = driver
        cell = cells[cell_name]
        if cell_name == gate_cell:
            return "gate", instance_name
        if is_repeater(cell):
            net = connections_of[instance_name].get(cell["inputs"][0])
            if not net:
                raise ParseError(f"repeater {instance_name} has no input")
            continue
        return "logic", instance_name


def unit_of(instance_name):
    return instance_name.split(".", 1)[0] if "." in instance_name else TOP_UNIT


def gating_table(netlist, cells, gate_cell):
    netlist["connections"] = {name: connections for name, _, connections in netlist["instances"]}
    units = defaultdict(lambda: {"registers": 0, "gated": 0, "gates": set()})
    for instance_name, cell_name, connections in netlist["instances"]:
        cell = cells[cell_name]
        if cell_name == gate_cell:
            units[unit_of(instance_name)]["gates"].add(instance_name)
            continue
        if cell["sequential"] not in ("ff", "latch") or cell["gate"]:
            continue
        if len(cell["clock_pins"]) != 1:
            raise ParseError(f"{cell_name} has {len(cell['clock_pins'])} clock pins")
        clock_net = connections.get(cell["clock_pins"][0])
        if not clock_net:
            raise ParseError(f"register {instance_name} has no clock")
        kind, _ = clock_source(clock_net, netlist, cells, gate_cell)
        unit = units[unit_of(instance_name)]
        unit["registers"] += 1
        if kind == "gate":
            unit["gated"] += 1
    return units


def format_table(rows, title):
    headers = ["unit", "registers", "gated", "share", "minimum", "result"]
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))), rule]
    for row in rows:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(len(headers))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty file")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--output", help="also write the table to this file")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        if args.gate_cell not in cells:
            raise ParseError(f"{args.liberty}: no cell {args.gate_cell}")
        netlist = read_netlist(args.netlist, cells)
        units = gating_table(netlist, cells, args.gate_cell)
    except (OSError, ParseError) as error:
        print(f"gating report: FAIL, {error}", file=sys.stderr)
        return 2

    required = {name: (minimum, reason) for name, minimum, reason in REQUIRED_UNITS}
    failures = []
    rows = []
    total_registers = 0
    total_gated = 0
    for name in sorted(set(units) | set(required)):
        unit = units.get(name, {"registers": 0, "gated": 0})
        registers, gated = unit["registers"], unit["gated"]
        total_registers += registers
        total_gated += gated
        share = gated / registers if registers else 0.0
        minimum = required.get(name, (None, None))[0]
        result = ""
        if minimum is not None:
            if registers == 0:
                result = "FAIL, no registers"
                failures.append(f"{name} has no registers")
            elif share < minimum:
                result = "FAIL"
                failures.append(f"{name} has {share:.1%} gated, under {minimum:.0%}")
            else:
                result = "pass"
        if registers == 0 and minimum is None:
            continue
        rows.append([name, str(registers), str(gated), f"{share:.1%}" if registers else "-",
                     f"{minimum:.0%}" if minimum is not None else "", result])
    share_all = total_gated / total_registers if total_registers else 0.0
    rows.append(["all", str(total_registers), str(total_gated), f"{share_all:.1%}", "", ""])

    table = format_table(rows, f"Clock gating of {args.netlist}")
    if netlist["unknown_cells"]:
        listed = ", ".join(f"{name} x{count}" for name, count in sorted(netlist["unknown_cells"].items()))
        table += f"\ncells without a Liberty view, taken as macros: {listed}\n"
    if total_registers == 0:
        failures.append("no registers in the netlist")
    table += "\n" + "\n".join(f"miss: {failure}" for failure in failures) + ("\n" if failures else "")
    for name, minimum, reason in REQUIRED_UNITS:
        table += f"\n{name}: {reason}"
    table += "\n"
    print(table, end="")
    if args.output:
        with open(args.output, "w") as output:
            output.write(table)
    if failures:
        print(f"gating report: FAIL, {len(failures)} units under their minimum", file=sys.stderr)
        return 1
    print("gating report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
