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

Release 1.1 adds `LANE_POLARITY`, which inverts the symbols of any lane for
a board that swaps its P and N wires. It is an ECO on the routed release 1.0
block: the release 1.0 RTL, constraints and scripts are unchanged, the RTL
and bench changes are patches in `eco/`, and a layout stage adds 331 cells
beside the locked release cells.

![Routed brg_vcore](doc/images/brg_vcore.png)

## Releases

| release | commit of its figures | sign-off run | verdict |
| --- | --- | --- | --- |
| 1.0 | e10f746 (layout of b76843f, same inputs) | `release3` (run r12) | SIGNOFF PASS |
| 1.0, built again | 9e6bedd | `brg_vcore` (run r16) | SIGNOFF PASS |
| 1.1 | 9e6bedd | `brg_vcore_eco1` (run r16) | SIGNOFF PASS |

Both layouts of 9e6bedd come from one `make signoff` in a clean clone: the
release 1.0 layout, identical to the DEF of `release3`, and the ECO layout
on it, each with its own sign-off configuration (`signoff/brg_vcore.toml`,
`signoff/brg_vcore_eco1.toml`) and the project's own checks (run r16). The
commits after 9e6bedd change only documents, run records, the picture of the
ECO's cells and its make target. The releases are also listed in
[runs/README.rst](runs/README.rst).

## Targets and results

Figures come from the sign-off runs `brg_vcore` and `brg_vcore_eco1` of
9e6bedd (all modes and corners, recorded in `runs/signoff.csv`), or from the
project's own scripts on the same layouts in the same `make signoff`, unless
the row names another run. `STAGE_BYTES` is 48.

| target | specification | release 1.0 (`brg_vcore`) | release 1.1 (`brg_vcore_eco1`) | source |
| --- | --- | --- | --- | --- |
| setup, func mode, slow / typical / fast | slack >= 0 with aging and OCV derates | +0.596 / +2.977 / +3.417 ns | +0.541 / +2.976 / +3.417 ns | sign-off `slack` |
| hold, func mode, slow / typical / fast | slack >= 0, no aging credit | +0.256 / +0.137 / +0.047 ns | +0.256 / +0.137 / +0.046 ns | sign-off `slack` |
| setup, shift mode, slow / typical / fast | slack >= 0 | +3.105 / +4.803 / +5.765 ns | +3.058 / +4.775 / +5.765 ns | sign-off `slack` |
| hold, shift mode, slow / typical / fast | slack >= 0 | +0.287 / +0.143 / +0.047 ns | +0.286 / +0.143 / +0.046 ns | sign-off `slack` |
| clocks | lclk 135 MHz, dsi_byteclk 75 MHz, rclk 25 MHz | met at 7.407, 13.333 and 40.0 ns | met | sign-off `sdc`, `slack` |
| I/O budgets | eDP out 3.0 ns, DSI in 5.3 ns, ring 20 ns | met; `edp_*` setup +2.719 ns, `ppi_*` hold +0.069 ns | met; `edp_*` setup +2.719 ns, `ppi_*` hold +0.069 ns | sign-off `constrained`; `make port-slack`, `make eco-port-slack` |
| insertion delay, lclk, max (slow) | <= 2.7 ns to flops and both SRAM clock pins | 2.170 ns to flops, 1.927 ns to `B_CLK` | 2.172 ns to flops, 1.929 ns to `B_CLK` | `scripts/clock_report.tcl` |
| insertion delay, dsi_byteclk, max (slow) | <= 2.7 ns | 1.821 ns to flops, 1.707 ns to `A_CLK` | 1.821 ns to flops, 1.707 ns to `A_CLK` | `scripts/clock_report.tcl` |
| clock-pin slew, typical | <= 150 ps | 54.9 ps (sign-off 52.7 ps) | 54.9 ps (sign-off 52.7 ps) | `scripts/clock_report.tcl`; sign-off `clocks` |
| max transition | 0.5 ns clock, 1.0 ns data | no pin over | no pin over | sign-off `electrical` |
| clock trunks | Metal4/Metal5 at double width and spacing | 100% of 43.5 mm | 100% of 43.5 mm | `scripts/check_trunks.py` |
| static IR drop per rail | <= 24 mV | 1.90 mV | 1.90 mV | sign-off `ir` (TopMetal2 feed every 200 um; 400 and 800 um in run r14) |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS matched, 0 antenna, 0 router violations | 0 DRC, LVS matched, 0 antenna, 0 router violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| cells added, moved, removed, resized | (ECO goal) <= 380 added, none moved or removed | -- | 331, 0, 0, 0 | sign-off `frozen`, `goals` |
| nets rerouted | (ECO goal) <= 1,000 | -- | 766 | sign-off `frozen`, `goals` |
| DSI input, link output | 8 bytes per byte clock, 16 symbols per link clock | 8.00, 16.00 | 8.00, 16.00 | bench `workload` |
| underflows | 0 | 0 (`workload`, `wuxga2`, one full frame in run r10) | 0 (`workload`, `wuxga2`) | bench; `make full-frame` |
| read address to PHY symbols | at most 8 link clocks | 7 through the pipeline, up to 345 with reads ahead (open) | same RTL path (not measured again) | `make read-budget` (run r13) |
| size | about 27,000 instances | 28,189 synthesized | 28,246 synthesized | sign-off `size` |
| die area | <= 2,463,300 um2 (goal) | 2,463,266 um2 | 2,463,266 um2 | sign-off `goals` |
| power | (recorded) | 28.0 mW | 28.3 mW | sign-off `power` (workload, slow corner) |
| coverage, lines / branches | 90% | 98.6% / 96.3% | 98.6% / 96.3% | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 96.7% / 100.0% | 96.7% / 100.0% | sign-off `mutants` |
| clock gating | (project) | 63.4% (3,534 of 5,570) | 63.3% (3,554 of 5,618) | `scripts/gating_report.py` |

The core is 1954.56 x 1224.72 um. The scan shift simulation flushes all
eight chains (5,570 flops in release 1.0, 5,618 in release 1.1), the
four-state run finds no unknown control output after reset, and the
requests that meet in one clock (`make bench-meet`) come out as the
interface states, in both releases where they apply.

## What is closed and what is open

Release 1.0 and release 1.1 both end in **SIGNOFF PASS**. Every project script
passes apart from the items listed as open in `signoff/pending`:

* Global routing of release 1.0 ends 13 tracks over capacity before
  detailed routing (10 in the corner below the lower east SRAM, where the
  read data turns to the south band). About 20 placement and routing trials
  are recorded in run r11; the best reached 8 tracks for 0.12 ns of setup.
  Detailed routing ends with 0 violations. Release 1.1 keeps that layout.
* The start utilization of the frozen outline is 53.3% against 51 to 53%,
  because the column reads and the clock gates added about 1,300 instances
  after the outline was frozen at 52%. The locked die-area goal holds the
  outline, so the floorplan check reports the rule as open.
* The read budget. A column read into an empty staging window reaches
  `edp_sym_lN` 7 link clocks after its address, but the window reads a
  column as soon as it has room, so most bytes leave later: 21 to 23 clocks
  through the fill of a transfer unit, up to 107 clocks for the first words
  of a row in `wuxga2`, and 345 in the `flow` run's slow raster, against at
  most 8 (run r13). The watermark margin of the 1920x1200 case falls from
  2.04 to about 1.31 us with these early reads (*Plan of brg_vcore*, "Link
  latency"), and no run underflows beyond what it causes on purpose.

Closed in release 1.1: `LANE_POLARITY` by an ECO whose layout passes its
own sign-off configuration with a `[frozen]` table (no released cell moved,
removed or resized); the review of the change (cases P1 to P9 in
*Design review*); the bench's `polarity` run with its faulty designs; the
proof that the gated lane encoder equals its ungated form; the views of
both releases with their read-back checks. Closed from the review of
release 1.0: the read budget is measured (and open, above); the IR drop at
400 and 800 um TopMetal2 feeds is in the integration notes (2.06 / 1.76 mV
and 2.29 / 3.36 mV for `VDD` / `VSS`, runs `feed400` and `feed800`, r14);
the releases are recorded in the repository instead of a tag; run records
quote paths from the build folder.

Known weaknesses, also listed in the design review and the verification
plan: the eight SRAMs have no test access from outside the block (every
BIST pin is tied inside it and no scan path reaches the arrays), so the chip
cannot test the memories in either release; the scramblers of unused lanes
run free, because a lane-count change need not pass through link training;
the `meet`, read-budget and full frame runs use probes or lengths that the
sign-off bench cannot take and run outside the sign-off command and CI; one
mutant survives in release 1.0, the test bypass of the DSI reset
synchronizer, which *Verification plan* argues cannot change the ports;
hold at the fast corner has +0.046 ns; the PHY views time at the slow
corner only; in release 1.1 the worst setup path is the link reset into a
reset leaf that took a new register (+0.541 ns against +0.596 ns).

## Using the repository

The repository needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys, Verilator, Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT`.

| command | result |
| --- | --- |
| `make ci` | the test command (30 minutes in a clean clone while a full sign-off ran beside it): sign-off of the lock, design, bench, mutants and coverage of release 1.0 and of the lock, design and bench of release 1.1, beside the flow through detailed placement, the floorplan, scan and pin-order checks and their faulty variants, the gating report and its faulty copies, the early constraint check on the placed design, and the equivalence proof of the placed netlist |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the release 1.0 flow up to that stage, in `build/brg_vcore` |
| `make eco` | release 1.1: the patched copy in `build/brg_vcore_eco1/src`, its synthesis, the ECO stage on the release 1.0 database, the final stage and the GDS, in `build/brg_vcore_eco1` |
| `make views`, `make check-views` | the hand-off views of both releases in `build/brg_vcore/views` and `build/brg_vcore_eco1/views`, and their read-back checks with their broken copies |
| `make signoff` | both layouts, their views and the project's own checks (clock report, trunks, scan shift, four-state run, gating report, floorplan and scan targets, pin order; for release 1.0 also the meet run and the read budget, for release 1.1 the gate equivalence of the lane encoder), then both sign-off runs side by side; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make port-slack`, `make eco-port-slack` | slack of every port group against its budget and the PHY views |
| `make ir-feed` | static IR drop of a routed build with the chip's TopMetal2 straps every 400 and 800 um |
| `make full-frame`, `make bench-meet`, `make read-budget`, `make gate-equivalence` | one whole 1920x1200 frame at 60 Hz on two lanes; the requests that meet in one clock; link clocks from each buffer read address to its first byte on the lanes; the patched lane encoder against its ungated form |
| `tests/regress/run_stage_bytes.sh`, `tests/regress/run_polarity_faults.sh` | four-lane runs at `STAGE_BYTES` 24 and 48; the polarity run against its faulty designs |

The hand-off views are the GDS, the netlist with and without fill cells, a
LEF abstract, Liberty models at the slow, typical and fast corners, SPEF at
three extraction corners, plain SDC for the functional and shift modes, and
both PHY black-box views. The integration notes in
[doc/integration.rst](doc/integration.rst) give the outline, pin map, clock,
supply, scan and reset figures that the chip needs, what each view holds, and
what changes with release 1.1.

The specification is in [doc/](doc/index.rst): the interface, the
microarchitecture, the plan with its derived margins, the design review, the
integration notes and the verification plan. Runs that decided something are
recorded in [runs/](runs/README.rst).
