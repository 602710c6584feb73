#!/usr/bin/env python3
"""Faulty copies of a good gate-level netlist, each run through the gating report.

Usage: gating_variants.py GOOD.v LIBERTY OUTDIR

The good netlist must pass, and so must a copy with inverters behind a gate.
Every other variant must fail with its own message.
"""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
REPORT = ROOT / "scripts" / "gating_report.py"


def bypass_gates(text, unit):
    # the gate cells of one unit become plain buffers, as a tool that dropped them would leave
    pattern = re.compile(r"sg13g2_slgcp_1\s+(\\" + unit + r"\.\S+)\s*\((.*?)\);", re.S)

    def buffer(match):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
        return f"sg13g2_buf_1 {match.group(1)} (.A({pins['CLK']}), .X({pins['GCLK']}));"

    changed, count = pattern.subn(buffer, text)
    if count == 0:
        raise SystemExit(f"no clock gate of {unit} in the good netlist")
    return changed


def rename_unit(text, unit, name):
    if f"\\{unit}." not in text:
        raise SystemExit(f"no instance of {unit} in the good netlist")
    return text.replace(f"\\{unit}.", f"\\{name}.")


def garble_instance(text):
    match = re.search(r"sg13g2_inv_1\s+\S+\s*\(", text)
    if not match:
        raise SystemExit("no inverter in the good netlist")
    return text[:match.end()] + " .A " + text[match.end():]


def undriven_clock(text):
    match = re.search(r"(sg13g2_s?dfrbpq?_\d\s+\\u_ring_node\.\S+\s*\(.*?\.CLK\()\s*([^()]*?)\s*\)", text, re.S)
    if not match:
        raise SystemExit("no register of u_ring_node in the good netlist")
    return text[:match.start(2)] + "floating_clock_net" + text[match.end(2):]


def inverter_pair(text):
    # a pair of inverters after a gate still counts as gated
    match = re.search(r"(sg13g2_slgcp_1\s+\\u_ring_node\.\S+\s*\(.*?\.GCLK\()\s*([^()]*?)\s*\)", text, re.S)
    if not match:
        raise SystemExit("no clock gate of u_ring_node in the good netlist")
    net = match.group(2)
    text = text[:match.start(2)] + "gating_pair_in" + text[match.end(2):]
    pair = (f"sg13g2_inv_1 gating_pair_a (.A(gating_pair_in), .Y(gating_pair_mid));\n"
            f"sg13g2_inv_2 gating_pair_b (.A(gating_pair_mid), .Y({net}));\n")
    end = text.rindex("endmodule")
    return text[:end] + pair + text[end:]


def cut_short(text):
    return text[:text.rindex("endmodule")]


# name, change, text the report must print, exit status expected
VARIANTS = [
    ("gate_then_inverters", inverter_pair, "u_ring_node", 0),
    ("lane_not_gated", lambda text: bypass_gates(text, "u_lane_enc1"), "u_lane_enc1 has 0.0% gated", 1),
    ("unit_missing", lambda text: rename_unit(text, "u_lane_merge", "u_lane_join"), "u_lane_merge has no registers", 1),
    ("statement_garbled", garble_instance, "not read", 2),
    ("clock_undriven", undriven_clock, "has no driver", 2),
    ("netlist_cut", cut_short, "0 modules", 2),
]


def run(netlist, liberty):
    result = subprocess.run([sys.executable, str(REPORT), str(netlist), "--liberty", liberty],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    good, liberty, outdir = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    outdir.mkdir(parents=True, exist_ok=True)
    text = good.read_text()

    failures = 0
    status, output = run(good, liberty)
    print(f"good netlist: exit {status}")
    if status != 0:
        print(output)
        failures += 1

    for name, make, expected, expected_status in VARIANTS:
        path = outdir / f"{name}.v"
        path.write_text(make(text))
        status, output = run(path, liberty)
        if status == expected_status and expected in output:
            verdict = "as expected"
        else:
            verdict = "MISSED"
        print(f"{name}: exit {status}, {verdict}")
        if verdict == "MISSED":
            print(output[-2000:])
            failures += 1

    if failures:
        print(f"gating variants: FAIL, {failures} cases not as expected")
        return 1
    print("gating variants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
