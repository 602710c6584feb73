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

Every figure below comes from the full sign-off run `release3` (`signoff run
signoff/brg_vcore.toml --record`, all modes and corners, recorded in
`runs/signoff.csv`) on the layout that `make gds` builds from commit
b76843f in a clean clone, or from the project's own scripts on that layout
(`make signoff-own`), unless the row names another run. `STAGE_BYTES` is 48.
The run ends in **SIGNOFF PASS** with 29 checks passed. Release 1.0 is
commit e10f746. Between b76843f and e10f746 no RTL, constraint, flow or
sign-off configuration file changed, only the CI targets, the port-slack
report, the documents and the run records. The releases, with the commit and
the sign-off run of each, are listed in [runs/README.rst](runs/README.rst).

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup, func mode, slow / typical / fast | slack >= 0 with aging and OCV derates | +0.596 / +2.977 / +3.417 ns | sign-off `slack` |
| hold, func mode, slow / typical / fast | slack >= 0, no aging credit | +0.256 / +0.137 / +0.047 ns | sign-off `slack` |
| setup, shift mode, slow / typical / fast | slack >= 0 | +3.105 / +4.803 / +5.765 ns | sign-off `slack` |
| hold, shift mode, slow / typical / fast | slack >= 0 | +0.287 / +0.143 / +0.047 ns | sign-off `slack` |
| clocks | lclk 135 MHz, dsi_byteclk 75 MHz, rclk 25 MHz | met at 7.407, 13.333 and 40.0 ns | sign-off `sdc`, `slack` |
| I/O budgets | eDP out 3.0 ns, DSI in 5.3 ns, ring 20 ns | met; worst port slack +2.719 ns (`edp_*` setup, slow) and +0.069 ns (`ppi_*` hold, fast) | sign-off `constrained`; `make port-slack` |
| insertion delay, lclk | <= 2.7 ns to flops and both SRAM clock pins | 2.170 ns to flops, 1.927 ns to `B_CLK` (max, slow) | `scripts/clock_report.tcl` |
| insertion delay, dsi_byteclk | <= 2.7 ns | 1.821 ns to flops, 1.707 ns to `A_CLK` | `scripts/clock_report.tcl` |
| clock-pin slew, typical | <= 150 ps | 54.9 ps | `scripts/clock_report.tcl`; sign-off `clocks` 52.7 ps |
| max transition | 0.5 ns clock, 1.0 ns data | no pin over | sign-off `electrical` |
| clock trunks | Metal4/Metal5 at double width and spacing | 100% of 43.5 mm (lclk 27.0 mm, dsi_byteclk 14.5 mm, rclk 2.0 mm) | `scripts/check_trunks.py` |
| static IR drop per rail | <= 24 mV | 1.90 mV (slow corner, workload activity) | sign-off `ir` |
| DSI input | 8 bytes per byte clock | 8.00 | bench `workload` |
| link output | 16 symbols per link clock | 16.00 | bench `workload` |
| underflows | 0 | 0 (`workload`), 0 (`wuxga2`), 0 over one full 1920x1200 frame at 60 Hz on two lanes | bench; `make full-frame` (run r10) |
| read address to PHY symbols | at most 8 link clocks | 7 through the pipeline, but up to 345 for columns that the staging window reads ahead (open) | `make read-budget` (run r13) |
| size | about 27,000 instances | 28,189 synthesized, 38,067 placed (with scan, ties, tree and repair) | sign-off `size`, `placement` |
| die area | <= 2,463,300 um2 (goal) | 2,463,266 um2 (1974.72 x 1247.40 um) | sign-off `goals` |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS matched, 0 antenna, 0 router violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| power | (recorded) | 28.0 mW on the workload (slow corner) | sign-off `power` |
| coverage | 90% lines and branches | 98.6% and 96.3% | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 96.7% and 100% | sign-off `mutants` |
| clock gating | (project) | 63.4% of registers behind a clock gate | `scripts/gating_report.py` |

The core is 1954.56 x 1224.72 um (60.1% utilized after routing). The scan
shift simulation flushes all eight chains (5,570 flops), the four-state run
finds no unknown control output after reset, the requests that meet in one
clock (`make bench-meet`) come out as the interface states, and equivalence
of the placed netlist to the RTL is proven.

## What is closed and what is open

The sign-off command gives **SIGNOFF PASS** on the closed layout (run
`release3`), and every project script passes apart from the three items
listed as open in `signoff/pending`:

* Global routing ends 13 tracks over capacity before detailed routing (10 in
  the corner below the lower east SRAM, where the read data turns to the
  south band). About 20 placement and routing trials are recorded in run
  r11; the best reached 8 tracks for 0.12 ns of setup. Detailed routing ends
  with 0 violations.
* The start utilization of the frozen outline is 53.3% against 51 to 53%,
  because the column reads and the clock gates added about 1,300 instances
  after the outline was frozen at 52%. The locked die-area goal holds the
  outline, so the floorplan check reports the rule as open.
* The read budget. A column read into an empty staging window reaches
  `edp_sym_lN` 7 link clocks after its address, but the window reads a
  column as soon as it has room, so most bytes leave later: 21 to 23 clocks
  through the fill of a transfer unit, up to 107 clocks for the first words
  of a row in `wuxga2`, and 345 in the `flow` run's slow raster, against at
  most 8 (run r13). No run underflows beyond what it causes on purpose.

Closed: the staging window is exactly `STAGE_BYTES` (column reads of the rate
buffer, review findings R2 and R2a, regression at 24 to 27 and 48); clock
trunks on Metal4 and Metal5 at double width to both clock pins of every
macro; the tree stage across a macro row that held the setup margin at
+0.107 ns; clock gates in the lane encoders, lane merger, event counters and
ring node; crossing descriptions naming only each synchronizer's own clear;
directed tests for requests that meet in one clock; the hand-off views and
their read-back check; the integration notes.

Known weaknesses, also listed in the design review and the verification
plan: the scramblers of unused lanes run free, because a lane-count change
need not pass through link training; the `meet` run and the full frame run
outside the sign-off command and CI; one mutant survives, the test bypass of
the DSI reset synchronizer, which *Verification plan* argues cannot change
the ports; hold at the fast corner has +0.047 ns; the PHY views time at the
slow corner only; the eight SRAMs have no test access from outside the block
(every BIST pin is tied inside it and no scan path reaches the arrays), so
the chip cannot test the memories in this release.

## Using the repository

The repository needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys, Verilator, Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT`.

| command | result |
| --- | --- |
| `make ci` | the test command (24 minutes in a clean clone): sign-off of the lock, design, bench, mutants and coverage, beside the flow through detailed placement, the floorplan, scan and pin-order checks and their faulty variants, the gating report and its faulty copies, the early constraint check on the placed design, and the equivalence proof of the placed netlist |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow up to that stage, in `build/brg_vcore` |
| `make views`, `make check-views` | the hand-off views in `build/brg_vcore/views`, and their read-back check with its broken copies |
| `make signoff` | the whole flow to GDS and the views, the project's own checks (clock report, trunks, scan shift, four-state run, gating report, floorplan and scan targets, meet run, read budget), then the full sign-off run |
| `make port-slack` | slack of every port group against its budget and the PHY views |
| `make ir-feed` | static IR drop of a routed build (`BUILD_DIR`) with the chip's TopMetal2 straps every 400 and 800 um, from the feed points that `make power-sources` writes |
| `make full-frame`, `make bench-meet`, `make read-budget` | one whole 1920x1200 frame at 60 Hz on two lanes; the requests that meet in one clock; link clocks from each buffer read address to its first byte on the lanes |
| `tests/regress/run_stage_bytes.sh` | four-lane runs at `STAGE_BYTES` 24 and 48 (`STAGES` and `RUNS` select others) |

The hand-off views are the GDS, the netlist with and without fill cells, a
LEF abstract, Liberty models at the slow, typical and fast corners, SPEF at
three extraction corners, plain SDC for the functional and shift modes, and
both PHY black-box views. The integration notes in
[doc/integration.rst](doc/integration.rst) give the outline, pin map, clock,
supply, scan and reset figures that the chip needs, and what each view holds.

The specification is in [doc/](doc/index.rst): the interface, the
microarchitecture, the plan with its derived margins, the design review, the
integration notes and the verification plan. Runs that decided something are
recorded in [runs/](runs/README.rst).
