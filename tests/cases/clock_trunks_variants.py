#!/usr/bin/env python3
"""Faulty copies of a small routed DEF with one SRAM clock net, each run through the clock trunk report.

Usage: clock_trunks_variants.py OUTDIR   (reads tests/cases/clock_trunks_small.def)

The good DEF must pass and list its ways into pins. Each stray must fail with exit code 3, and a DEF
that can't be followed with exit code 2.
"""
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CHECK = HERE.parent.parent / "flow" / "clock_trunks.py"
GOOD = HERE / "clock_trunks_small.def"


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    text = GOOD.read_text()
    join = "NEW Metal3 ( 38255 28700 ) ( 37325 * )"
    variants = [
        ("good", text, 0, "ways into pins, clock_sram_net: Metal2 1.43, Metal3 0.60, Metal3 0.60, Metal2 0.60, "
                          "Metal2 1.43, Metal3 0.93, Metal2 1.43, Metal3 0.60 um"),
        ("join_in_two_pieces", text.replace(join, "NEW Metal3 ( 38255 28700 ) ( 37325 * ) ( * 27500 )"), 3,
         "stray: clock_sram_net Metal3 2.13 um"),
        ("long_stub", text.replace("( 64575 30130 ) ( * 28700 )", "( 64575 31300 ) ( * 28700 )"), 3,
         "stray: clock_sram_net Metal2 2.60 um"),
        ("tapered_jog", text.replace("NEW Metal5 ( 63975 26180 )", "NEW Metal5 TAPER ( 63975 26180 )"), 3,
         "stray: clock_sram_net Metal5 26.65 um at the default width"),
        ("metal3_after_via", text.replace("NEW Metal4 ( 63975 28700 ) ( * 26180 ) Via4_YX",
                                          "NEW Metal4 ( 63975 28700 ) Via3_XY ( * 26180 ) Via3_XY"), 3,
         "stray: clock_sram_net Metal3 2.52 um"),
        ("unknown_via", text.replace("( 37325 * ) Via3_XY", "( 37325 * ) via_unknown"), 2,
         "via via_unknown from Metal3 can't be followed"),
    ]
    failures = 0
    for name, variant, expected, line in variants:
        path = out / f"{name}.def"
        path.write_text(variant)
        result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
        seen = result.returncode == expected and line in result.stdout + result.stderr
        print(f"{name}: exit {result.returncode}, {'as expected' if seen else 'NOT as expected'}")
        if not seen:
            failures += 1
            print(result.stdout + result.stderr)
    print("clock trunk report variants: " + ("PASS" if not failures else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
