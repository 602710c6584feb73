#!/usr/bin/env python3
"""Faulty copies of a good floorplan or placed DEF and chain file, each run through the layout checks.

Usage: layout_variants.py GOOD.def CHAINS OUTDIR

The good inputs must pass. Every variant breaks one rule and must fail on that rule.
"""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))
from check_floorplan import CHAIN_FLOPS  # noqa: E402


def pin_block(text, name):
    escaped = re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    match = re.search(rf"^\s*- {escaped} \+ NET.*?;\s*$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"pin {name} not found in the good DEF")
    return match


def placement(block):
    return re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block).groups()


def swap_pins(text, first, second):
    a, b = pin_block(text, first), pin_block(text, second)
    at_a, at_b = placement(a.group(0)), placement(b.group(0))
    new_a = a.group(0).replace(f"( {at_a[0]} {at_a[1]} )", f"( {at_b[0]} {at_b[1]} )")
    new_b = b.group(0).replace(f"( {at_b[0]} {at_b[1]} )", f"( {at_a[0]} {at_a[1]} )")
    return text.replace(a.group(0), new_a).replace(b.group(0), new_b)


def move_pin_west(text, name):
    block = pin_block(text, name).group(0)
    x, y, orient = placement(block)
    rows = [int(value) for value in re.findall(r"^ROW \S+ \S+ \d+ (\d+)", text, re.M)]
    return text.replace(block, block.replace(f"( {x} {y} ) {orient}", f"( 500 {rows[len(rows) // 2]} ) {orient}"))


def pin_layer(text, name, layer):
    block = pin_block(text, name).group(0)
    return text.replace(block, re.sub(r"LAYER \w+", f"LAYER {layer}", block, count=1))


def drop_components(text, pattern, keep_every):
    count = 0
    lines = []
    for line in text.splitlines(keepends=True):
        if re.match(rf"\s*- {pattern}", line):
            count += 1
            if count % keep_every:
                continue
        lines.append(line)
    return "".join(lines)


def orient_macro(text, name):
    # turn the macro the other way up, whichever way it stands
    pattern = rf"(- {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) (\w+)"
    return re.sub(pattern, lambda match: f"{match.group(1)} {'FS' if match.group(2) == 'N' else 'N'}", text)


def drop_top_rows(text, share):
    levels = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)})
    limit = levels[int(len(levels) * (1 - share))]
    return "".join(line for line in text.splitlines(keepends=True)
                   if not (line.startswith("ROW ") and int(line.split()[4]) >= limit))


def row_through_macro(text, name):
    match = re.search(rf"- {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
    x, y = int(match.group(1)), int(match.group(2))
    row = re.search(r"^ROW (\S+) (\S+) (\d+) \d+ (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    extra = f"ROW ROW_EXTRA {row.group(2)} {x - 20000} {y - 1000} {row.group(4)} DO 100 BY 1 STEP {row.group(6)} 0 ;\n"
    return text.replace(row.group(0), row.group(0) + "\n" + extra.rstrip("\n"), 1)


def special_on_top_metal2(text):
    return re.sub(r"(\+ ROUTED |NEW )TopMetal1( \d+ \+ SHAPE STRIPE)", r"\1TopMetal2\2", text, count=1)


def chain_rows(chains):
    lines = chains.splitlines()
    return lines[0], [line.split("\t") for line in lines[1:] if line.strip()]


def chain_text(header, rows):
    numbered = []
    position = {}
    for chain, clock, _, instance in rows:
        numbered.append("\t".join([chain, clock, str(position.get(chain, 0)), instance]))
        position[chain] = position.get(chain, 0) + 1
    return "\n".join([header] + numbered) + "\n"


def chains_moved(chains, count, source, target):
    """Move the first flops of one chain to the end of another."""
    header, rows = chain_rows(chains)
    moving = [row for row in rows if row[0] == str(source)][:count]
    target_clock = next(row[1] for row in rows if row[0] == str(target))
    kept = [row for row in rows if row not in moving]
    last = max(index for index, row in enumerate(kept) if row[0] == str(target))
    moved = [[str(target), target_clock, "0", row[3]] for row in moving]
    return chain_text(header, kept[:last + 1] + moved + kept[last + 1:])


def chain_length(chains, index):
    return sum(1 for row in chain_rows(chains)[1] if row[0] == str(index))


def chains_dropped(chains, index):
    header, rows = chain_rows(chains)
    return chain_text(header, [row for row in rows if row[0] != str(index)])


def tie_moved(text):
    """The first tie cell moved 600 um along its row."""
    match = re.search(r"^(\s*- \S+ sg13g2_tie(?:hi|lo) .*?PLACED \( )(\d+) (\d+)", text, re.M)
    x = int(match.group(2))
    x = x - 600000 if x > 1000000 else x + 600000
    return text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}" + text[match.end():]


def tie_overloaded(text):
    """The first tie net given nine more flop reset pins."""
    flops = re.findall(r"^\s*- (\S+) sg13g2_sdfrbpq?_\d ", text, re.M)[:9]
    tie = re.search(r"^\s*- (\S+) sg13g2_tie(hi|lo) ", text, re.M)
    pin = "L_HI" if tie.group(2) == "hi" else "L_LO"
    match = re.search(r"\( " + re.escape(tie.group(1)) + r" " + pin + r" \)", text)
    extra = " ".join(f"( {flop} RESET_B )" for flop in flops)
    return text[:match.end()] + " " + extra + text[match.end():]


def run(script, args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script)] + args, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    good, chains_path, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    text = good.read_text()
    chains = chains_path.read_text()
    macros = re.findall(r"^\s*- (\S+) RM_IHPSG13_\S+ \+", text, re.M)

    # name, checker, rule that must fail, DEF text, chain text
    cases = [
        ("good", "both", None, text, chains),
        ("pin_swap", "check_pin_order.py", "west edge against dphy_rx", swap_pins(text, "ppi_data_l0[3]", "ppi_data_l0[4]"), chains),
        ("pin_swap_east", "check_pin_order.py", "east edge against edp_tx", swap_pins(text, "edp_en_l1", "lclk"), chains),
        ("utilization_low", "check_floorplan.py", "start utilization", drop_components(text, r"\S*fill_logic", 4), chains),
        ("pending_stale", "check_floorplan.py", "aspect", text, chains),
        ("aspect", "check_floorplan.py", "aspect", drop_top_rows(text, 0.2), chains),
        ("macro_missing", "check_floorplan.py", "macro count", drop_components(text, re.escape(macros[0]), 2), chains),
        ("macro_orient", "check_floorplan.py", "macro orientation", orient_macro(text, macros[0]), chains),
        ("keepout", "check_floorplan.py", "keep-outs", row_through_macro(text, macros[0]), chains),
        ("pin_side", "check_floorplan.py", "pin sides", move_pin_west(text, "scan_en"), chains),
        ("signal_pin_layer", "check_floorplan.py", "routing layers", pin_layer(text, "ring_in_valid", "TopMetal1"), chains),
        ("supply_pin_layer", "check_floorplan.py", "routing layers", pin_layer(text, "VDD", "Metal5"), chains),
        ("top_metal2", "check_floorplan.py", "routing layers", special_on_top_metal2(text), chains),
        ("chain_long", "check_floorplan.py", "scan chains", text, chains_moved(chains, CHAIN_FLOPS + 1 - chain_length(chains, 0), 1, 0)),
        ("chain_mixed", "check_floorplan.py", "scan chains", text, chains_moved(chains, 1, 5, 0)),
        ("chain_count", "check_floorplan.py", "scan chains", text, chains_dropped(chains, 7)),
        ("settings_layer", "check_floorplan.py", "flow settings", text, chains),
        ("tie_far", "check_floorplan.py", "tie cells", tie_moved(text), chains),
        ("tie_fanout", "check_floorplan.py", "tie cells", tie_overloaded(text), chains),
    ]
    settings = (ROOT / "flow/settings.tcl").read_text()
    bad_settings = out / "settings_layer.tcl"
    bad_settings.write_text(re.sub(r"(?m)^set signal_layer_top \S+", "set signal_layer_top TopMetal1", settings))

    failures = 0
    for name, checker, rule, def_text, chain_text in cases:
        def_path = out / f"{name}.def"
        chain_path = out / f"{name}.chains"
        if def_text == text and name != "good":
            def_path = good
        else:
            def_path.write_text(def_text)
        chain_path.write_text(chain_text)
        stage = "floorplan" if name.startswith("utilization") else "placed"
        floorplan_args = [str(def_path), "--stage", stage, "--chains", str(chain_path)]
        if name.startswith("settings"):
            floorplan_args += ["--settings", str(out / f"{name}.tcl")]
        if name == "pending_stale":
            # a row for a rule that passes fails the check
            pending = out / f"{name}.pending"
            pending.write_text("floorplan:aspect row for a rule that passes\n")
            floorplan_args += ["--pending", str(pending)]
        if checker == "both":
            codes = [run("check_pin_order.py", [str(def_path)])[0], run("check_floorplan.py", floorplan_args)[0]]
            passed = codes == [0, 0]
            verdict = "passes" if passed else f"fails (exit {codes})"
        else:
            args = [str(def_path)] if checker == "check_pin_order.py" else floorplan_args
            code, output = run(checker, args)
            caught = code == 1 and any(line.startswith(f"{rule}: FAIL") for line in output.splitlines())
            passed = caught
            detail = next((line for line in output.splitlines() if line.startswith(f"{rule}: FAIL")), "not caught")
            verdict = f"caught: {detail}" if caught else f"NOT CAUGHT (exit {code})"
        print(f"{name:18s} {verdict}")
        failures += not passed
    print("layout check variants: " + ("PASS" if not failures else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
