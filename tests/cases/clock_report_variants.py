#!/usr/bin/env python3
"""Faulty copies of a routed DEF, each run through the clock report.

Usage: clock_report_variants.py ROUTED.def ROUTED.spef OUTDIR

The routed DEF must pass. One variant takes the clock off one SRAM clock pin, another hangs one BIST clock
pin on the leaf net of another SRAM's B_CLK; each must fail.
"""
import os
import pathlib
import re
import subprocess
import sys

REPORT = pathlib.Path(__file__).resolve().parent.parent.parent / "scripts" / "clock_report.tcl"


def unclock_sram(text):
    match = re.search(r"\( (\S+) B_CLK \)", text)
    if not match:
        raise SystemExit("no SRAM B_CLK pin on any net")
    return text.replace(match.group(0), "", 1), f"{match.group(1)}/B_CLK"


def rehang_bist_clock(text):
    """Move the first A_BIST_CLK to the net of a B_CLK of another macro."""
    match = re.search(r"\( (\S+) A_BIST_CLK \)", text)
    if not match:
        raise SystemExit("no SRAM A_BIST_CLK pin on any net")
    macro = match.group(1)
    other = next((found for found in re.finditer(r"\( (\S+) B_CLK \)", text) if found.group(1) != macro), None)
    if other is None:
        raise SystemExit(f"no B_CLK of a macro other than {macro} on any net")
    text = text.replace(match.group(0), "", 1)
    text = text.replace(other.group(0), f"{other.group(0)} {match.group(0)}", 1)
    return text, f"{macro}/A_BIST_CLK is on"


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    good, spef, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    text = good.read_text()
    unclocked, pin = unclock_sram(text)
    (out / "sram_unclocked.def").write_text(unclocked)
    rehung, rehung_message = rehang_bist_clock(text)
    (out / "bist_clock_elsewhere.def").write_text(rehung)

    cases = [("good", good, 0, "clock report: PASS"),
             ("sram_unclocked", out / "sram_unclocked.def", 1, f"{pin} is reached by no clock"),
             ("bist_clock_elsewhere", out / "bist_clock_elsewhere.def", 1, rehung_message)]
    failures = 0
    for name, path, wanted, message in cases:
        env = dict(os.environ, DEF_FILE=str(path), SPEF_SLOW=str(spef), SPEF_TYP=str(spef))
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "2", str(REPORT)],
                                capture_output=True, text=True, env=env)
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        ok = result.returncode == wanted and message in result.stdout
        failures += not ok
        print(f"{name:20s} {'as wanted' if ok else 'NOT as wanted'}: exit {result.returncode}")
    print("clock report variants: PASS" if failures == 0 else f"clock report variants: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
