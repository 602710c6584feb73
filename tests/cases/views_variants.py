#!/usr/bin/env python3
"""Broken copies of a good hand-off folder, each read back by the views check.

Usage: views_variants.py VIEWS_DIR OUTDIR --outline flow/outline.tcl --liberty "SLOW.lib ..." --map LAYER.map

Every copy links the good files and breaks one view; the check must fail on that view.
"""
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "scripts/check_views.py"
DESIGN = "brg_vcore"


def remove(path):
    path.unlink()


def empty(path):
    path.unlink()
    path.write_text("")


def rewrite(pattern, replacement, count=1):
    def edit(path):
        text = path.read_text()
        changed, found = re.subn(pattern, replacement, text, count=count, flags=re.M)
        if found != count:
            raise SystemExit(f"{path.name}: '{pattern}' not found in the good view")
        path.unlink()
        path.write_text(changed)
    return edit


def truncate(path):
    data = path.read_bytes()
    path.unlink()
    path.write_bytes(data[: len(data) // 2])


def append(line):
    def edit(path):
        text = path.read_text()
        path.unlink()
        path.write_text(text + line + "\n")
    return edit


# name, view broken, edit, text that the check must print
CASES = [
    ("lib_missing", f"{DESIGN}_typical.lib", remove, f"{DESIGN}_typical.lib: missing"),
    ("spef_empty", f"{DESIGN}_rcmin.spef", empty, f"{DESIGN}_rcmin.spef: empty"),
    ("phy_missing", "edp_tx.lef", remove, "edp_tx.lef: missing"),
    ("phy_lib_missing", "dphy_rx_typical.lib", remove, "dphy_rx_typical.lib: missing"),
    ("phy_lib_corner", "edp_tx_fast.lib", rewrite(r"nom_voltage : 1.32;", "nom_voltage : 1.08;"),
     "edp_tx_fast.lib: nom_voltage 1.08, expected 1.32"),
    ("lef_outline", f"{DESIGN}.lef", rewrite(r"SIZE 1974.72 BY 1247.4 ;", "SIZE 1974.72 BY 1250.1 ;"),
     "the frozen die is"),
    ("gds_truncated", f"{DESIGN}.gds", truncate, f"{DESIGN}.gds"),
    ("sdc_helper", f"{DESIGN}_shift.sdc", append("source /opt/signoff/sdc.tcl"), "is no SDC command"),
    ("sdc_unknown_port", f"{DESIGN}_func.sdc", append("set_load -pin_load 0.0100 [get_ports {edp_sym_l4[0]}]"),
     f"{DESIGN}_func.sdc: did not load cleanly"),
    ("lib_corner", f"{DESIGN}_fast.lib", rewrite(r"nom_voltage : 1.32;", "nom_voltage : 1.08;"),
     "nom_voltage 1.08, expected 1.32"),
    ("spef_corner", f"{DESIGN}_rcmax.spef", rewrite(r"^// extraction corner rcmax,", "// extraction corner rcnom,"),
     "names no extraction corner rcmax"),
    ("no_timer", None, None, "not found"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("out")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()
    good = pathlib.Path(args.views).resolve()
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    failures = 0
    for name, view, edit, expected in CASES:
        folder = out / name
        folder.mkdir()
        for path in good.iterdir():
            os.symlink(path, folder / path.name)
        if edit is not None:
            edit(folder / view)
        command = [sys.executable, str(CHECK), str(folder), "--outline", args.outline, "--liberty", args.liberty,
                   "--map", args.map]
        if name == "no_timer":
            command += ["--sta", "sta_not_installed"]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = (result.stdout + result.stderr).splitlines()
        (out / f"{name}.log").write_text("\n".join(lines) + "\n")
        detail = next((line for line in lines if line.startswith("FAIL") and expected in line), None)
        caught = result.returncode == 1 and detail is not None and "views: FAIL" in lines
        print(f"{name:18s} {'caught: ' + detail if caught else f'NOT CAUGHT (exit {result.returncode})'}")
        failures += not caught
    print("views check variants: " + ("PASS" if not failures else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
