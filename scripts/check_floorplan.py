#!/usr/bin/env python3
"""Hold a floorplanned or placed brg_vcore to the floorplan and scan targets.

Usage: check_floorplan.py DEF --stage floorplan|placed [--chains FILE] [--settings FILE] [--pending FILE]
"""
import argparse
import os
import pathlib
import re
import sys

from layout_files import (Def, ParseError, nearest_edge, pin_boxes, pin_layers, read_lef_layers, read_lef_macros,
                          transform)

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef"
CELL_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_LEF = KIT / f"sg13g2_sram/lef/{SRAM}.lef"

START_UTILIZATION = (51.0, 53.0)
ASPECT = (1.55, 1.65)
MACROS = 8
HALO_UM = 2.0
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CHAINS = 8
CHAIN_FLOPS = 820
SIDES = [("ppi_", "W"), ("dsi_byteclk", "W"), ("edp_", "E"), ("lclk", "E"), ("ring_", "N"), ("sts_", "N"),
         ("rst_", "N"), ("rclk", "N"), ("scan_", "N"), ("test_mode", "N")]
CLOCK_PORTS = ("lclk", "dsi_byteclk", "rclk")
TIE_PINS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}


class Report:
    def __init__(self):
        self.failed = []
        self.judged = set()

    def rule(self, name, passed, detail):
        print(f"{name}: {'pass' if passed else 'FAIL'}, {detail}")
        self.judged.add(name)
        if not passed:
            self.failed.append(name)


def read_pending(path):
    """Rules of this check that signoff/pending lists as open, as floorplan:RULE with spaces as underscores."""
    listed = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.startswith("floorplan:"):
            listed[key[len("floorplan:"):].replace("_", " ")] = reason.strip()
    return listed


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    """Core extent from the rows; rows cut around macros still span it."""
    if not design.rows:
        raise ParseError("no ROW in the DEF")
    levels = sorted({row["y"] for row in design.rows})
    row_height = min((b - a for a, b in zip(levels, levels[1:])), default=0)
    x_low = min(row["x"] for row in design.rows)
    x_high = max(row["x"] + row["count_x"] * row["step_x"] for row in design.rows)
    return (x_low, levels[0], x_high, levels[-1] + row_height)


def check_area(report, design, masters, stage):
    x_low, y_low, x_high, y_high = core_box(design)
    width, height = design.um(x_high - x_low), design.um(y_high - y_low)

    cells = macros = 0.0
    unknown = set()
    for name, item in design.components.items():
        master = masters.get(item["master"])
        if master is None or master["size"] is None:
            unknown.add(item["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        elif master["class"] == "CORE":
            cells += area
    rule = "start utilization" if stage == "floorplan" else "utilization"
    if unknown:
        report.rule(rule, False, f"masters missing from the LEFs: {' '.join(sorted(unknown)[:5])}")
        return
    utilization = 100.0 * (cells + macros) / (width * height)
    detail = (f"{utilization:.1f}% of a {width:.1f} x {height:.1f} um core "
              f"(cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2)")
    if stage == "floorplan":
        report.rule(rule, START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1],
                    f"{detail}, start wanted {START_UTILIZATION[0]:.0f} to {START_UTILIZATION[1]:.0f}%")
    else:
        report.rule(rule, utilization < 100.0, f"placed {detail}")

    aspect = width / height
    report.rule("aspect", ASPECT[0] <= aspect <= ASPECT[1],
                f"core {aspect:.3f}:1 (width over height), wanted {ASPECT[0]} to {ASPECT[1]}")


def check_ties(report, design, masters, settings):
    """Each tie net: the library's fanout limit, and every load within the reach of its tie cell."""
    fanout_limit = int(settings["max_fanout"])
    reach = float(settings["tie_reach"])
    scale = design.dbu

    def point(name, pin):
        item = design.components[name]
        master = masters[item["master"]]
        width, height = master["size"]
        x, y = width / 2, height / 2
        if master["class"] == "BLOCK" and master["pins"].get(pin, {}).get("shapes"):
            x1, y1, x2, y2 = master["pins"][pin]["shapes"][0][1]
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
        x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y),
                "FS": (x, height - y)}[item["orient"]]
        return item["x"] / scale + x, item["y"] / scale + y

    ties = {name for name, item in design.components.items() if item["master"] in TIE_PINS}
    nets = 0
    worst_fanout = 0
    worst_reach = (0.0, None)
    problems = []
    for net in design.nets():
        drivers = [(name, pin) for name, pin in net["connections"] if name in ties]
        if not drivers:
            continue
        nets += 1
        if len(drivers) > 1:
            problems.append(f"{net['name']} has {len(drivers)} tie cells")
            continue
        tie, tie_pin = drivers[0]
        if tie_pin != TIE_PINS[design.components[tie]["master"]]:
            problems.append(f"{net['name']} is on pin {tie_pin} of {tie}")
            continue
        loads = [(name, pin) for name, pin in net["connections"] if name != tie]
        worst_fanout = max(worst_fanout, len(loads))
        if not loads:
            problems.append(f"{net['name']} has no load")
        if len(loads) > fanout_limit:
            problems.append(f"{net['name']} drives {len(loads)} pins")
        origin = point(tie, tie_pin)
        for name, pin in loads:
            if name == "PIN":
                problems.append(f"{net['name']} drives port {pin}")
                continue
            x, y = point(name, pin)
            distance = abs(x - origin[0]) + abs(y - origin[1])
            if distance > worst_reach[0]:
                worst_reach = (distance, f"{name}/{pin}")
            if distance > reach:
                problems.append(f"{name}/{pin} lies {distance:.1f} um from {tie}")
    unplaced = [name for name in ties if design.components[name]["status"] not in ("PLACED", "FIXED")]
    if unplaced:
        problems.append(f"{len(unplaced)} tie cells unplaced")
    if nets != len(ties):
        problems.append(f"{len(ties)} tie cells but {nets} tie nets")
    detail = (f"{len(ties)} tie cells, fanout at most {worst_fanout} (limit {fanout_limit}), farthest load "
              f"{worst_reach[0]:.1f} um ({worst_reach[1]}), reach {reach:.0f} um")
    if problems:
        detail += "; " + "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
    report.rule("tie cells", not problems and nets > 0, detail)


def macro_boxes(design, masters):
    boxes = {}
    for name, item in design.components.items():
        master = masters.get(item["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        if item["status"] not in ("PLACED", "FIXED"):
            raise ParseError(f"macro {name} is not placed")
        width, height = (design.dbu * value for value in master["size"])
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (item["x"], item["y"], item["x"] + round(width), item["y"] + round(height))
        boxes[name] = (box, item, master)
    return boxes


def check_macros(report, design, masters, boxes):
    names = sorted(boxes)
    kinds = {boxes[name][1]["master"] for name in names}
    report.rule("macro count", len(names) == MACROS and kinds == {SRAM},
                f"{len(names)} macros of {' '.join(sorted(kinds)) or 'no kind'}, wanted {MACROS} of {SRAM}")

    # rows of macros, bottom up; each bank is a lower row at MX (DEF FS) and an upper row at R0 (DEF N)
    rows = {}
    for name in names:
        rows.setdefault(boxes[name][0][1], []).append(name)
    levels = sorted(rows)
    problems = []
    if len(levels) != 4 or any(len(rows[level]) != 2 for level in levels):
        problems.append(f"{len(levels)} rows of {[len(rows[level]) for level in levels]} macros, wanted 4 rows of 2")
    for index, level in enumerate(levels):
        wanted = "FS" if index % 2 == 0 else "N"
        facing = "up" if index % 2 == 0 else "down"
        for name in rows[level]:
            box, item, master = boxes[name]
            if item["orient"] != wanted:
                problems.append(f"{name} at {item['orient']}, wanted {wanted}")
                continue
            pins = [transform(rect_to_dbu(rect, design.dbu), (0, 0), item["orient"])
                    for pin in master["pins"].values() if pin["use"] == "SIGNAL" for _, rect in pin["shapes"]]
            middle = sum((p[1] + p[3]) / 2 for p in pins) / len(pins)
            centre = transform(rect_to_dbu((0, 0) + master["size"], design.dbu), (0, 0), item["orient"])
            actual = "up" if middle > (centre[1] + centre[3]) / 2 else "down"
            if actual != facing:
                problems.append(f"{name} has its pins facing {actual}, wanted {facing}")
    for lower, upper in zip(levels[0::2], levels[1::2]):
        height = boxes[rows[lower][0]][0][3]
        if upper <= height:
            problems.append(f"no channel between the macro rows at {design.um(lower):.2f} and {design.um(upper):.2f} um")
    report.rule("macro orientation", not problems,
                "; ".join(problems[:4]) if problems else "4 rows, each bank a facing pair (FS below, N above)")


def rect_to_dbu(rect, dbu):
    return tuple(round(value * dbu) for value in rect)


def check_halos(report, design, masters, boxes, stage):
    margin = round(HALO_UM * design.dbu)
    problems = []
    blockages = [rect for blockage in design.blockages if blockage["kind"] == "PLACEMENT" for rect in blockage["rects"]]
    for name, (box, item, _) in sorted(boxes.items()):
        ring = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        halo = item["halo"]
        declared = halo is not None and min(halo) >= margin
        if not declared:
            rows_inside = [row for row in design.rows
                           if overlaps(ring, (row["x"], row["y"], row["x"] + row["count_x"] * row["step_x"],
                                              row["y"] + 1))]
            covered = any(rect[0] <= ring[0] and rect[1] <= ring[1] and rect[2] >= ring[2] and rect[3] >= ring[3]
                          for rect in blockages)
            declared = not rows_inside or covered
        if not declared:
            problems.append(f"{name} has no keep-out of {HALO_UM} um")
    if stage == "placed":
        for name, item in design.components.items():
            master = masters.get(item["master"])
            if master is None or master["class"] == "BLOCK" or item["status"] not in ("PLACED", "FIXED"):
                continue
            cell = (item["x"], item["y"], item["x"] + round(master["size"][0] * design.dbu),
                    item["y"] + round(master["size"][1] * design.dbu))
            for macro, (box, _, _) in boxes.items():
                ring = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
                if overlaps(cell, ring):
                    problems.append(f"cell {name} lies inside the keep-out of {macro}")
                    break
            if len(problems) > 8:
                break
    report.rule("keep-outs", not problems,
                "; ".join(problems[:4]) if problems else f"every macro has at least {HALO_UM} um clear around it")


def check_pins(report, design, layers):
    order = [name for name, _ in layers]
    top = order.index(TOP_SIGNAL_LAYER)
    wrong_side = []
    unknown = []
    wrong_layer = []
    for name, pin in sorted(design.pins.items()):
        boxes = pin_boxes(pin)
        if pin["use"] in ("POWER", "GROUND"):
            wrong_layer += [f"{name} on {layer}" for layer in set(pin_layers(pin)) if layer != SUPPLY_LAYER]
            continue
        wrong_layer += [f"{name} on {layer}" for layer in set(pin_layers(pin))
                        if layer not in order or order.index(layer) > top]
        if not boxes:
            wrong_side.append(f"{name} unplaced")
            continue
        rule = [side for prefix, side in SIDES if name == prefix or (prefix.endswith("_") and name.startswith(prefix))]
        if not rule:
            unknown.append(name)
            continue
        side = nearest_edge(boxes[0][1], design.die)
        if side != rule[0]:
            wrong_side.append(f"{name} on {side}, wanted {rule[0]}")
    problems = wrong_side + [f"{name} has no side rule" for name in unknown]
    signal = sum(1 for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    report.rule("pin sides", not problems, "; ".join(problems[:4]) if problems else f"{signal} signal pins on their sides")
    return wrong_layer


def check_layers(report, design, layers, pin_problems, stage):
    order = [name for name, _ in layers]
    top = order.index(TOP_SIGNAL_LAYER)
    problems = list(pin_problems)
    supplies = [name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies and stage == "placed":
        problems.append("no supply pins")
    for net in design.nets():
        for wire in net["wires"]:
            if wire["layer"] not in order or order.index(wire["layer"]) > top:
                problems.append(f"signal net {net['name']} on {wire['layer']}")
                break
    for net in design.nets(special=True):
        for wire in net["wires"]:
            if wire["layer"] == CHIP_LAYER:
                problems.append(f"supply net {net['name']} on {CHIP_LAYER}")
                break
    for blockage in design.blockages:
        if blockage["layer"] == CHIP_LAYER:
            problems.append(f"a blockage on {CHIP_LAYER}")
    report.rule("routing layers", not problems, "; ".join(problems[:4]) if problems else
                f"signals up to {TOP_SIGNAL_LAYER}, {len(supplies)} supply pins on {SUPPLY_LAYER}, nothing on {CHIP_LAYER}")


def read_chains(path):
    """The flow's chain table: chain, clock, position, instance, with a header line."""
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "position", "instance"]:
            raise ParseError(f"{path}: header {' '.join(header)}, wanted chain clock position instance")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain = chains.setdefault(int(words[0]), {"index": words[0], "clock": words[1], "flops": []})
            if words[1] != chain["clock"] or int(words[2]) != len(chain["flops"]):
                raise ParseError(f"{path}:{number}: clock or position out of step with chain {words[0]}")
            chain["flops"].append(words[3].replace("\\", ""))
    return [chains[index] for index in sorted(chains)]


def clock_sources(design, masters):
    """Instance -> clock port, traced from each clock pin through buffers, inverters and clock gates."""
    driver = {}
    loads = {}
    for net in design.nets():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                if pin in design.pins and design.pins[pin]["direction"] == "INPUT":
                    driver[net["name"]] = ("PIN", pin)
                continue
            loads[(instance, pin)] = net["name"]
            master = masters.get(design.components.get(instance, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net["name"]] = (instance, pin)

    def trace(instance, pin, depth=0):
        net = loads.get((instance, pin))
        if net is None or net not in driver or depth > 64:
            return None
        source, source_pin = driver[net]
        if source == "PIN":
            return source_pin
        master = masters[design.components[source]["master"]]
        inputs = [name for name, item in master["pins"].items()
                  if item["direction"] == "INPUT" and item["use"] not in ("POWER", "GROUND")]
        follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
        return trace(source, follow, depth + 1) if follow else None

    return trace


def check_chains(report, design, masters, path, settings):
    try:
        chains = read_chains(path)
    except (OSError, ParseError) as error:
        report.rule("scan chains", False, f"cannot read the chain file: {error}")
        return
    trace = clock_sources(design, masters)
    problems = []
    listed = {}
    if [int(chain["index"]) for chain in chains] != list(range(CHAINS)):
        problems.append(f"chains {' '.join(chain['index'] for chain in chains)}, wanted 0 to {CHAINS - 1}")
    split = {}
    for chain in chains:
        if len(chain["flops"]) > CHAIN_FLOPS:
            problems.append(f"chain {chain['index']} has {len(chain['flops'])} flops")
        if chain["clock"] not in CLOCK_PORTS:
            problems.append(f"chain {chain['index']} names clock {chain['clock']}")
        split[chain["clock"]] = split.get(chain["clock"], 0) + 1
        domains = {}
        for flop in chain["flops"]:
            if flop in listed:
                problems.append(f"{flop} is in chains {listed[flop]} and {chain['index']}")
            listed[flop] = chain["index"]
            if flop not in design.components:
                problems.append(f"{flop} of chain {chain['index']} is not in the layout")
                continue
            domains.setdefault(trace(flop, "CLK"), []).append(flop)
        if set(domains) != {chain["clock"]}:
            found = ", ".join(f"{domain}: {len(flops)}" for domain, flops in domains.items())
            problems.append(f"chain {chain['index']} ({chain['clock']}) has flops clocked from {found}")
    plan = settings.get("scan_chains_plan", "").split()
    planned = [clock for index in range(0, len(plan) - 1, 2) for clock in [plan[index]] * int(plan[index + 1])]
    if [chain["clock"] for chain in chains] != planned:
        problems.append(f"chain clocks {' '.join(chain['clock'] for chain in chains)} differ from the plan {' '.join(planned)}")
    unlisted = [name for name, item in design.components.items()
                if re.match(r"sg13g2_sdf", item["master"]) and name not in listed]
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops in no chain, such as {unlisted[0]}")
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    shares = ", ".join(f"{count} {clock}" for clock, count in sorted(split.items()))
    report.rule("scan chains", not problems,
                "; ".join(problems[:4]) if problems else f"lengths {lengths} ({shares})")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def check_settings(report, settings):
    problems = []
    wanted = {"utilization": "0.52", "signal_layer_top": TOP_SIGNAL_LAYER, "scan_chain_limit": str(CHAIN_FLOPS)}
    for key, value in wanted.items():
        if settings.get(key) != value:
            problems.append(f"{key} is {settings.get(key)}, wanted {value}")
    aspect = float(settings.get("aspect", "0"))
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        problems.append(f"aspect is {aspect}")
    for key in ("macro_halo_x", "macro_halo_y"):
        if float(settings.get(key, "0")) < HALO_UM:
            problems.append(f"{key} is {settings.get(key)}, wanted {HALO_UM} um or more")
    plan = settings.get("scan_chains_plan", "").split()
    counts = {plan[index]: int(plan[index + 1]) for index in range(0, len(plan) - 1, 2)}
    if sum(counts.values()) != CHAINS or set(counts) != set(CLOCK_PORTS):
        problems.append(f"scan_chains_plan is '{' '.join(plan)}'")
    report.rule("flow settings", not problems, "; ".join(problems[:4]) if problems else
                "utilization, aspect, halos, top signal layer and scan plan as targeted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "placed"], required=True)
    parser.add_argument("--chains", help="chain file of the flow; required once placed")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"), help="the flow's settings")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (macros of a variant)")
    parser.add_argument("--pending", help="list of open items; a failed rule listed there is reported, not failed")
    args = parser.parse_args()

    report = Report()
    try:
        listed = read_pending(args.pending) if args.pending else {}
        layers = read_lef_layers(TECH_LEF)
        masters = read_lef_macros([CELL_LEF, SRAM_LEF] + args.lef)
        design = Def(args.def_file)
        settings = read_settings(args.settings)
        check_settings(report, settings)
        check_area(report, design, masters, args.stage)
        boxes = macro_boxes(design, masters)
        check_macros(report, design, masters, boxes)
        check_halos(report, design, masters, boxes, args.stage)
        pin_problems = check_pins(report, design, layers)
        check_layers(report, design, layers, pin_problems, args.stage)
        if args.stage == "placed":
            check_ties(report, design, masters, settings)
        if args.chains:
            check_chains(report, design, masters, args.chains, settings)
        elif args.stage == "placed":
            report.rule("scan chains", False, "no chain file given")
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        print(f"floorplan check: FAIL, cannot read the inputs: {error}")
        return 1

    # a listed rule stays open while it fails; a listed rule that passes must leave the list
    failed = []
    for name in report.failed:
        if name in listed:
            print(f"{name}: open, listed in {args.pending}: {listed[name]}")
        else:
            failed.append(name)
    for name in sorted(set(listed) & report.judged - set(report.failed)):
        print(f"{name}: FAIL, listed in {args.pending} but passes; remove the row")
        failed.append(name)
    still_open = [name for name in report.failed if name in listed]
    if failed:
        print("floorplan check: FAIL (" + ", ".join(failed) + ")")
    else:
        print("floorplan check: " + ("OPEN (" + ", ".join(still_open) + ", listed)" if still_open else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
