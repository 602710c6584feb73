#!/usr/bin/env python3
"""Read the hand-off views back and fail on any view that is missing, empty, unreadable or off the frozen outline.

Usage: check_views.py VIEWS_DIR --outline flow/outline.tcl --liberty "SLOW.lib ..." --map LAYER.map
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_files import ParseError, read_lef_macros  # noqa: E402

DESIGN = "brg_vcore"
CORNERS = {"slow": 1.08, "typical": 1.20, "fast": 1.32}
RC_CORNERS = ("rcmax", "rcnom", "rcmin")
MODES = ("func", "shift")
PHYS = ("dphy_rx", "edp_tx")
SUPPLIES = ("VDD", "VSS")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TOLERANCE = 0.0005

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_max_transition", "set_max_fanout",
    "set_max_capacitance", "set_driving_cell", "set_input_transition", "set_load", "set_units",
    "set_operating_conditions", "set_ideal_network", "group_path",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "all_inputs", "all_outputs",
               "all_clocks", "all_registers", "current_design", "list"}


class Failure(Exception):
    pass


def expected_files():
    names = [f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}_fill.v", f"{DESIGN}.lef"]
    names += [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    names += [f"{DESIGN}_{rc}.spef" for rc in RC_CORNERS]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    names += [f"{phy}.{kind}" for phy in PHYS for kind in ("v", "lef")]
    names += [f"{phy}_{corner}.lib" for phy in PHYS for corner in CORNERS]
    names.append("pin_order.txt")
    return names


def read_die(path):
    text = pathlib.Path(path).read_text()
    size = {}
    for key in ("die_width", "die_height"):
        match = re.search(rf"^set {key} ([\d.]+)\s*$", text, re.M)
        if not match:
            raise Failure(f"{path}: no {key}")
        size[key] = float(match.group(1))
    return size["die_width"], size["die_height"]


def read_layer_map(path):
    """Routing layer -> (GDS layer, drawing, pin and label datatypes)."""
    layers = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or not words[2].isdigit():
            continue
        name, purposes, number, datatype = words
        if name == "NAME" and purposes.endswith("/PIN"):
            layers.setdefault(purposes[:-4], {})["label"] = (int(number), int(datatype))
        elif purposes.startswith("NET,"):
            layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
        elif purposes == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
    return layers


def rounded(box):
    return tuple(round(value, 3) for value in box)


def check_lef(path, die):
    macro = read_lef_macros([path]).get(DESIGN)
    if macro is None or macro["size"] is None:
        raise Failure(f"{path.name}: no MACRO {DESIGN} with a SIZE")
    width, height = macro["size"]
    if abs(width - die[0]) > TOLERANCE or abs(height - die[1]) > TOLERANCE:
        raise Failure(f"{path.name}: SIZE {width} BY {height}, the frozen die is {die[0]} BY {die[1]}")
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        raise Failure(f"{path.name}: no signal pins")
    for name in SUPPLIES:
        if name not in macro["pins"] or not any(layer == "TopMetal1" for layer, _ in macro["pins"][name]["shapes"]):
            raise Failure(f"{path.name}: no TopMetal1 strap of {name}")
    body = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", path.read_text(), re.S | re.M)
    if body is None:
        raise Failure(f"{path.name}: no OBS")
    obstructions = {}
    layer = None
    for line in body.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    print(f"{path.name}: {width} x {height} um, {len(signals)} signal pins, "
          f"obstructions on {' '.join(sorted(obstructions))}")
    return macro, obstructions


def check_gds(path, die, macro, obstructions, layer_map):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path.name}: cannot read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != DESIGN:
        raise Failure(f"{path.name}: top cells {' '.join(cell.name for cell in tops)}, expected {DESIGN} alone")
    top = tops[0]
    box = top.dbbox()
    if max(abs(box.left), abs(box.bottom), abs(box.right - die[0]), abs(box.top - die[1])) > TOLERANCE:
        raise Failure(f"{path.name}: outline {box}, the frozen die is (0,0;{die[0]},{die[1]})")

    def layer_index(layer, purpose):
        if purpose not in layer_map.get(layer, {}):
            raise Failure(f"layer map: no {purpose} datatype of {layer}")
        return layout.find_layer(*layer_map[layer][purpose])

    # pins: the label and pin shape of every LEF pin, at the LEF's place
    labels = {}
    pin_boxes = {}
    for layer in layer_map:
        if not {"pin", "label"} <= set(layer_map[layer]):
            continue
        index = layer_index(layer, "label")
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, set()).add(layer)
        index = layer_index(layer, "pin")
        if index is not None:
            pin_boxes[layer] = {rounded((shape.dbbox().left, shape.dbbox().bottom, shape.dbbox().right,
                                         shape.dbbox().top)) for shape in top.shapes(index).each()}
    missing = sorted(set(macro["pins"]) - set(labels))
    extra = sorted(set(labels) - set(macro["pins"]))
    if missing or extra:
        raise Failure(f"{path.name}: pin labels differ from the LEF, not in the GDS: {' '.join(missing[:6])}, "
                      f"not in the LEF: {' '.join(extra[:6])}")
    for name, pin in macro["pins"].items():
        for layer, rect in pin["shapes"]:
            if rounded(rect) not in pin_boxes.get(layer, set()):
                raise Failure(f"{path.name}: no {layer} pin shape at {rect} for LEF pin {name}")
    straps = {rounded(rect) for name in SUPPLIES for layer, rect in macro["pins"][name]["shapes"]
              if layer == "TopMetal1"}
    if straps != pin_boxes.get("TopMetal1", set()):
        raise Failure(f"{path.name}: {len(pin_boxes.get('TopMetal1', set()))} TopMetal1 pin shapes, "
                      f"the LEF has {len(straps)} straps")

    # obstructions: the routed metal of the block, the top cell's own shapes, lies under the LEF's
    # obstructions or pins; the cells' inner shapes stay inside their rows and macros
    for layer in ROUTING_LAYERS:
        index = layer_index(layer, "drawing")
        if index is None:
            raise Failure(f"{path.name}: no {layer} shapes")
        drawn = db.Region(top.shapes(index))
        cover = db.Region()
        for rect in obstructions.get(layer, []) + [rect for pin in macro["pins"].values()
                                                   for shape_layer, rect in pin["shapes"] if shape_layer == layer]:
            cover.insert(db.DBox(*rect).to_itype(layout.dbu))
        outside = drawn - cover
        if not outside.is_empty():
            first = outside.bbox().to_dtype(layout.dbu)
            raise Failure(f"{path.name}: {outside.count()} {layer} shapes outside the LEF obstructions, within {first}")
    print(f"{path.name}: outline {die[0]} x {die[1]} um, {len(labels)} pins and {len(straps)} TopMetal1 straps "
          f"as in the LEF, routed {' '.join(ROUTING_LAYERS)} under its obstructions")


def check_netlists(views):
    for name, fill_expected in ((f"{DESIGN}.v", False), (f"{DESIGN}_fill.v", True)):
        text = (views / name).read_text()
        if not re.search(rf"^module {DESIGN}\b", text, re.M) or not re.search(r"^endmodule\b", text, re.M):
            raise Failure(f"{name}: no module {DESIGN}")
        fill = len(re.findall(r"^\s*sg13g2_fill_\d+\s", text, re.M))
        supplies = bool(re.search(r"^\s*inout VDD;", text, re.M))
        if fill_expected != (fill > 0) or fill_expected != supplies:
            raise Failure(f"{name}: {fill} fill cells, supply ports {'present' if supplies else 'absent'}")
        print(f"{name}: {fill} fill cells, supply ports {'present' if supplies else 'absent'}")


def liberty_pins(path, cell):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    depth = 0
    for character in re.sub(r'"[^"\n]*"', '""', text):
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth < 0:
            break
    if depth != 0:
        raise Failure(f"{path.name}: unbalanced braces")
    if not re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)', text, re.M):
        raise Failure(f"{path.name}: no cell {cell}")
    return text, set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))


def check_voltage(path, text, voltage):
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    if nominal is None or abs(float(nominal.group(1)) - voltage) > 1e-6:
        raise Failure(f"{path.name}: nom_voltage {nominal.group(1) if nominal else 'missing'}, expected {voltage}")


def check_liberty(views, macro):
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for corner, voltage in CORNERS.items():
        path = views / f"{DESIGN}_{corner}.lib"
        text, pins = liberty_pins(path, DESIGN)
        record = re.match(r"/\*.*?\*/\s*/\*(.*?)\*/", path.read_text(), re.S)
        if record is None or f"corner {corner}," not in record.group(1):
            raise Failure(f"{path.name}: no record of corner {corner} at the head")
        for needed in ("set_timing_derate -cell_delay -late", "set_timing_derate -early", "set_clock_uncertainty -setup"):
            if needed not in record.group(1):
                raise Failure(f"{path.name}: the record has no '{needed}'")
        check_voltage(path, text, voltage)
        if pins != signals:
            raise Failure(f"{path.name}: pins differ from the LEF ({len(pins)} against {len(signals)})")
        print(f"{path.name}: {len(pins)} pins, {voltage} V, derates and uncertainties recorded")
    for phy in PHYS:
        for corner, voltage in CORNERS.items():
            path = views / f"{phy}_{corner}.lib"
            text, pins = liberty_pins(path, phy)
            check_voltage(path, text, voltage)
        if phy not in read_lef_macros([views / f"{phy}.lef"]):
            raise Failure(f"{phy}.lef: no MACRO {phy}")
        if not re.search(rf"^module {phy}\b", (views / f"{phy}.v").read_text(), re.M):
            raise Failure(f"{phy}.v: no module {phy}")
    order = (views / "pin_order.txt").read_text()
    if "pin order: PASS" not in order:
        raise Failure("pin_order.txt: no pass of the PHY pin order")
    print(f"{' '.join(PHYS)}: Verilog, LEF and Liberty at {', '.join(CORNERS)} read, pin order passed")


def check_spef(views):
    for rc in RC_CORNERS:
        path = views / f"{DESIGN}_{rc}.spef"
        nets = ends = 0
        header = []
        with open(path) as handle:
            for line in handle:
                if len(header) < 20:
                    header.append(line)
                if line.startswith("*D_NET"):
                    nets += 1
                elif line.startswith("*END"):
                    ends += 1
        head = "".join(header)
        if f"// extraction corner {rc}," not in head:
            raise Failure(f"{path.name}: the header names no extraction corner {rc}")
        if f'*DESIGN "{DESIGN}"' not in head or "*C_UNIT" not in head:
            raise Failure(f"{path.name}: no SPEF header for {DESIGN}")
        if nets == 0 or nets != ends:
            raise Failure(f"{path.name}: {nets} nets and {ends} ends")
        print(f"{path.name}: extraction corner {rc}, {nets} nets")


def sdc_commands(path):
    """Each command of the file, with continuation lines joined."""
    commands = []
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending += line.rstrip("\\") + " "
        if not line.endswith("\\"):
            commands.append((number, pending.strip()))
            pending = ""
    if pending:
        raise Failure(f"{path.name}: the file ends inside a command")
    return commands


def check_sdc_text(path):
    count = 0
    for number, command in sdc_commands(path):
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        name = bare.split()[0]
        if name not in SDC_COMMANDS:
            raise Failure(f"{path.name}:{number}: '{name}' is no SDC command")
        if "$" in bare or ";" in bare:
            raise Failure(f"{path.name}:{number}: Tcl substitution or a second command outside braces")
        for query in re.findall(r"\[\s*([A-Za-z_]+)", bare):
            if query not in SDC_QUERIES:
                raise Failure(f"{path.name}:{number}: '[{query}' is no SDC query")
        count += 1
    if count == 0:
        raise Failure(f"{path.name}: no commands")
    return count


def check_sdc_load(path, netlist, liberty, sta, timeout):
    script = "\n".join([f"read_liberty {{{lib}}}" for lib in liberty] + [
        f"read_verilog {{{netlist}}}",
        f"link_design {DESIGN}",
        'puts "views check: reading constraints"',
        f"if {{[catch {{read_sdc {{{path}}}}} message]}} {{",
        '  puts "views check: error $message"',
        "  exit 1",
        "}",
        'puts "views check: constraints read"',
        "exit 0",
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script + "\n")
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", handle.name], capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{path.name}: timing tool {sta} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{path.name}: no answer from {sta} within {timeout} s")
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    after = output.split("views check: reading constraints", 1)
    if len(after) != 2:
        print(output[-2000:])
        raise Failure(f"{path.name}: the netlist or the libraries did not load in {sta} (exit {result.returncode})")
    complaints = [line for line in after[1].splitlines() if re.search(r"\b(error|warning)\b", line, re.I)]
    if result.returncode != 0 or complaints or "views check: constraints read" not in after[1]:
        for line in complaints[:5]:
            print(f"  {line}")
        raise Failure(f"{path.name}: did not load cleanly in {sta} (exit {result.returncode})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views")
    parser.add_argument("--outline", required=True, help="the frozen outline, flow/outline.tcl")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty files, separated by spaces")
    parser.add_argument("--map", required=True, help="layer map of the GDS")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    views = pathlib.Path(args.views)

    failures = []
    present = True
    for name in expected_files():
        path = views / name
        if not path.is_file():
            failures.append(f"{name}: missing")
            present = False
        elif path.stat().st_size == 0:
            failures.append(f"{name}: empty")
            present = False

    if present:
        steps = []
        try:
            die = read_die(args.outline)
            layer_map = read_layer_map(args.map)
            macro, obstructions = check_lef(views / f"{DESIGN}.lef", die)
            steps = [lambda: check_gds(views / f"{DESIGN}.gds", die, macro, obstructions, layer_map),
                     lambda: check_netlists(views), lambda: check_liberty(views, macro), lambda: check_spef(views)]
            for mode in MODES:
                path = views / f"{DESIGN}_{mode}.sdc"
                steps.append(lambda path=path: print(f"{path.name}: {check_sdc_text(path)} plain SDC commands"))
                steps.append(lambda path=path: (check_sdc_load(path, views / f"{DESIGN}.v", args.liberty.split(),
                                                               args.sta, args.timeout),
                                                print(f"{path.name}: loads in {args.sta} on {DESIGN}.v")))
        except (Failure, ParseError, OSError, ValueError) as error:
            failures.append(str(error))
        for step in steps:
            try:
                step()
            except (Failure, ParseError, OSError, ValueError, ImportError) as error:
                failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("views: FAIL" if failures else "views: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
