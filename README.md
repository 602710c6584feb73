# brg_vcore

`brg_vcore` is the video core of an automotive DSI-to-eDP display bridge on
IHP SG13G2. It takes burst-mode RGB888 video from four DSI lanes at 8 bytes
per 75 MHz byte clock, holds about 1.4 lines in a rate buffer of eight
two-port 256x32 SRAMs, regenerates the raster from Mvid/Nvid with a frame
lock, and sends a DisplayPort main link on one, two or four lanes at four
8b/10b symbols per lane per 135 MHz link clock. An 8-bit register ring on its
own 25 MHz clock sets the timing and reads the error counters. The block is
one flat level, closed under long-life rules: a 6% aging derate on late cell
delays on top of 5% OCV, 0.5 ns clock and 1.0 ns data transitions, and clock
trunks on Metal4 and Metal5 at double width.

![Routed brg_vcore](doc/images/brg_vcore.png)

## Targets and results

Figures come from the full sign-off runs `release1` and `release2` on the
layout that the flow builds from commit ffd28c1 (RTL frozen at 7a73f4f,
`STAGE_BYTES` 48), all modes and corners, and from the project's own scripts
on that layout. `release2`, with the configuration of this commit, ends in
SIGNOFF PASS with 30 checks passed.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup, all clocks and modes, slow corner with aging and OCV | slack >= 0 | +0.107 ns (func, slow) | sign-off `slack`, pass |
| hold, all clocks and modes, fast and slow | slack >= 0 | +0.090 ns (func, fast); shift +0.093 ns | sign-off `slack`, pass |
| clocks | 135, 75, 25 MHz; uncertainty 0.22, 0.40, 1.2 ns | met at 7.407, 13.333, 40.0 ns | sign-off `sdc`, `slack` |
| I/O budgets | eDP out 3.0 ns, DSI in 5.3 ns, ring 20 ns | as specified, from the mean clock arrival | sign-off `sdc`, pass |
| insertion delay, lclk and dsi_byteclk | <= 2.7 ns | lclk 2.416 ns, dsi_byteclk 1.781 ns (max, to flops; macros 2.012 and 1.571 ns) | `scripts/clock_report.tcl`, pass |
| clock-pin slew at typical | <= 150 ps | 56.9 ps | `scripts/clock_report.tcl`, pass; sign-off `clocks` 54.8 ps |
| max transition | 0.5 ns clock, 1.0 ns data | no pin over | sign-off `electrical`, pass |
| clock trunks on Metal4 or Metal5 at double width | all trunk length | 99.2% (354 um of 45.3 mm off the rule) | `scripts/check_trunks.py`, **fail** |
| static IR drop per rail | <= 24 mV | 0.74 mV (VDD, slow corner, workload activity) | sign-off `ir`, pass |
| DSI input | 8 bytes per byte clock | 8.00 (`bench_dsi_bytes_per_clk_x100` 800) | bench `workload` |
| link output | 16 symbols per link clock | 16.00 (`bench_link_symbols_per_clk_x100` 1600) | bench `workload` |
| underflows, workload and 1920x1200 on two lanes | 0 | 0 and 0 | bench `workload`, `wuxga2` |
| size | about 31,000 instances | 26,856 synthesized, 36,330 placed (with scan, ties, tree and repair) | sign-off `size`, `placement` |
| DRC, LVS, antennas, routing | clean | 0 violations | sign-off `drc`, `lvs`, `antenna`, `routing`, pass |
| power | (recorded) | 27.6 mW on the workload | sign-off `power` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.5% and 96.6%; 93% and 85% | sign-off `coverage`, `mutants`, pass |

The core is 1954.56 x 1224.72 um (2.394 mm2, die 1974.72 x 1247.40 um), 59.4%
utilized after routing. The scan shift simulation flushes all eight chains
(5,518 flops) and the four-state run finds no unknown control output after
reset, both on the final netlist.

## What is closed and what is open

The sign-off command gives **SIGNOFF PASS** on the frozen layout (run
`release2`). The block is still **not signed off**, because the project's own
trunk check fails. Open items, each in `signoff/pending` or the design
review:

* Clock trunks: 354 um of trunk wire (pin approaches and parts of the SRAM
  clock branches) is off Metal4/Metal5 double width.
* Review finding R2 is closed in the RTL: the rate buffer is read in 4-byte
  columns, and the staging window is exactly `STAGE_BYTES` bytes from 24 to
  48. The layout figures above come from the RTL before that change, and the
  layout has not been rebuilt on it yet.
* Setup margin at the slow corner is 0.107 ns, and global routing still
  overflows at the SRAM channel mouths although detailed routing ends clean.
* Two mutant survivors of 30 and three of 20 in control logic, and the
  coinciding-request case of an apply in the clock of a frame start, have no
  directed test yet.

Closed: the specification and design review, the reference model, the RTL at
full size (frozen), the bench with its four goals, the constraints of both
modes, the flow to GDS with the hand-off views (GDS, netlist, LEF, Liberty per
corner, SDC, SPEF) and both PHY black-box views in `views/`, and CI.

## Using the repository

The repository needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys, Verilator, Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT`.

| command | result |
| --- | --- |
| `make ci` | the test command: sign-off of the lock, design, bench, mutants and coverage; the flow through detailed placement; the floorplan, scan and pin-order checks and their faulty variants; the early constraint check on the placed design; the equivalence proof of the placed netlist |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views` | the flow up to that stage, in `build/brg_vcore` |
| `make signoff` | the whole flow to GDS and the views, the project's own checks (clock report, trunks, scan shift, four-state run), then the full sign-off run |
| `tests/regress/run_stage_bytes.sh` | four-lane runs at `STAGE_BYTES` 24 and 48 |

The specification is in [doc/](doc/index.rst): the interface, the
microarchitecture, the plan with its derived margins, the design review, the
integration notes and the verification plan. Runs that decided something are
recorded in [runs/](runs/README.rst). The design is one flat level, so flat
timing across a hierarchy does not apply.
