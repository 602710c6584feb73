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

Release 2.1 is the design of this tree. It has the function, register map,
outline, pins, pin order and macro placement of release 2.0, and recovers
area to start at 51.7% utilization: a staging window of 24 bytes, tie cells
shared among nearby tied pins, synthesis at high effort, and a new placement
and routing of the smaller netlist. Release 2.0 holds `LANE_POLARITY`,
which inverts the symbols of any lane for a board that swaps its P and N
wires, and reads each buffer column as late as the symbols that need it
allow, so that every column leaves on the lanes within 8 link clocks of its
read address.

Release 3.0 adds a memory self-test of the eight SRAMs through their own
BIST ports, at the link clock, started and read over the register ring
(register map `VERSION` 0x04). It is specified in the interface
(*Interface of brg_vcore*, "Memory self-test"), the microarchitecture and the
plan, and the design review holds its cases M1 to M5. Its RTL, bench, faulty
memory models and layout are not yet in this tree: the RTL, the layout and
every figure below are still those of release 2.1, so `VERSION` reads 0x03
and the registers from 0x33 up that the interface lists read 0x00.

![Routed brg_vcore](doc/images/brg_vcore.png)

## Releases

| release | commit of its figures | sign-off run | verdict |
| --- | --- | --- | --- |
| 1.0 | e10f746 (layout of b76843f, same inputs) | `release3` (run r12) | SIGNOFF PASS |
| 1.0, built again | 9e6bedd | `brg_vcore` (run r16) | SIGNOFF PASS |
| 1.1 | 9e6bedd | `brg_vcore_eco1` (run r16) | SIGNOFF PASS |
| 2.0 | e64c262 | `brg_vcore` (run r19) | SIGNOFF PASS |
| 2.1 | fe33476 | `brg_vcore` (run r23) | SIGNOFF PASS |

Release 2.1 comes from one `make signoff THREADS=8 SIGNOFF_THREADS=7` in a
clean clone of fe33476: the layout, its views and their read-back check,
the project's own checks and the sign-off run of `signoff/brg_vcore.toml`
(run r23). The build and the project's checks took 31 minutes and the
sign-off run 66 minutes. The commits after fe33476 change documents, run
records, the sign-off record and the picture, and add the bounded attempts
of the gate equivalence (its script, cases and make line), which ran on
their own (run r23). Nothing that the layout or the sign-off run reads
changed.

Each earlier release is built from its own commit in a clean clone with
`git checkout COMMIT` and `make signoff THREADS=8 SIGNOFF_THREADS=7`.
Release 2.0 is commit e64c262, with the same sign-off configuration.
Releases 1.0 and 1.1 are built from commit 616eaac, the last commit that
holds the ECO of release 1.1: it builds release 1.0 in `build/brg_vcore`
and release 1.1, the ECO on that routed block, in `build/brg_vcore_eco1`,
with both view sets, the project's checks and both sign-off configurations
(`signoff/brg_vcore.toml` and `signoff/brg_vcore_eco1.toml` of that
commit). The releases are also listed in [runs/README.rst](runs/README.rst).

## Targets and results

Release 2.1 figures come from the sign-off run `brg_vcore` of r23 (all modes
and corners, recorded in `runs/signoff.csv`), or from the project's own
scripts on the same layout in the same `make signoff`, unless the row names
another run. Release 2.0 figures are those of r19. `STAGE_BYTES` is 24 in
release 2.1 and 48 in release 2.0.

| target | specification | release 2.0 (r19) | release 2.1 (r23) | source |
| --- | --- | --- | --- | --- |
| setup, func mode, slow / typical / fast | slack >= 0 with aging and OCV derates | +0.831 / +2.946 / +3.392 ns | +0.587 / +2.917 / +3.400 ns | sign-off `slack` |
| hold, func mode, slow / typical / fast | slack >= 0, no aging credit | +0.274 / +0.143 / +0.058 ns | +0.291 / +0.138 / +0.054 ns | sign-off `slack` |
| setup, shift mode, slow / typical / fast | slack >= 0 | +3.078 / +4.737 / +5.692 ns | +2.762 / +4.552 / +5.565 ns | sign-off `slack` |
| hold, shift mode, slow / typical / fast | slack >= 0 | +0.274 / +0.143 / +0.058 ns | +0.291 / +0.138 / +0.054 ns | sign-off `slack` |
| clocks | lclk 135 MHz, dsi_byteclk 75 MHz, rclk 25 MHz | met at 7.407, 13.333 and 40.0 ns | met at 7.407, 13.333 and 40.0 ns | sign-off `sdc`, `slack` |
| I/O budgets | eDP out 3.0 ns, DSI in 5.3 ns, ring 20 ns | met; `edp_*` setup +3.348 ns, `ppi_*` hold +0.221 ns (fast) | met; `edp_*` setup +2.745 ns, `ppi_*` hold +0.119 ns (fast) | sign-off `constrained`; `make port-slack` at three corners |
| insertion delay, lclk, max (slow) | <= 2.7 ns to flops and both SRAM clock pins | 1.970 ns to flops, 1.609 ns to `B_CLK` | 2.297 ns to flops, 2.019 ns to `B_CLK` | `scripts/clock_report.tcl` |
| insertion delay, dsi_byteclk, max (slow) | <= 2.7 ns | 1.520 ns to flops, 1.381 ns to `A_CLK` | 1.836 ns to flops, 1.715 ns to `A_CLK` | `scripts/clock_report.tcl` |
| clock-pin slew, typical | <= 150 ps | 98.6 ps (sign-off 100.9 ps) | 64.2 ps (sign-off 62.7 ps) | `scripts/clock_report.tcl`; sign-off `clocks` |
| max transition | 0.5 ns clock, 1.0 ns data | no pin over | no pin over | sign-off `electrical` |
| clock trunks | Metal4/Metal5 at double width and spacing | 100% of 36.4 mm | 100% of 37.2 mm | `scripts/check_trunks.py` |
| static IR drop per rail | <= 24 mV | 1.41 mV (`VDD`; `VSS` 1.26 mV) | 1.44 mV (`VDD`; `VSS` 1.14 mV) | sign-off `ir` (TopMetal2 feed every 200 um) |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS matched, 0 antenna, 0 router violations | 0 DRC, LVS matched, 0 antenna, 0 router violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| global routing before detailed routing | (project) 0 tracks over | 0 tracks | 0 tracks (7 at the first route) | route stage (run r22) |
| DSI input, link output | 8 bytes per byte clock, 16 symbols per link clock | 8.00, 16.00 | 8.00, 16.00 | bench `workload` |
| underflows | 0 | 0 (`workload`, `wuxga2`; full frame in run r18) | 0 (`workload`, `wuxga2`) | bench; `make read-budget` with `RUNS=full_frame` |
| read address to PHY symbols | at most 8 link clocks | 7 to 8 in every bench run, at `STAGE_BYTES` 24, 32 and 48, and over a full frame | 7 to 8 in every bench run, at `STAGE_BYTES` 24, 32 and 48 | `make read-budget` (runs r18, r20, r23) |
| size | about 27,000 instances | 28,763 synthesized | 25,698 synthesized | sign-off `size` |
| layout cells, without fillers | (recorded) | 39,025 cells, 0.689 mm2 | 35,196 cells, 0.652 mm2 | `6_final.def` |
| die area | <= 2,463,300 um2 (goal) | 2,463,266 um2 | 2,463,266 um2 | sign-off `goals` |
| start utilization | 51 to 53%, 52% aimed | 53.8% (open) | 51.7% | `scripts/check_floorplan.py` |
| power | (recorded) | 28.2 mW | 28.4 mW | sign-off `power` (workload, slow corner) |
| coverage, lines / branches | 90% | 98.6% / 96.3% | 98.6% / 96.3% | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 93.3% / 95.0% (three survivors) | 100.0% / 95.0% (one survivor, below) | sign-off `mutants` |
| clock gating | (project) | 62.1% (3,554 of 5,724) | 61.0% (3,362 of 5,508) | `scripts/gating_report.py` |

The core is 1954.56 x 1224.72 um. In the `make signoff` of r23 the scan
shift simulation flushes all eight chains (5,508 flops, a full load of 722
shift clocks), the four-state run finds no unknown control output after
reset, the requests that meet in one clock (`make bench-meet`) come out as
the interface states, the read budget holds in every run with its faulty
copy caught, the `polarity` and `rst_dsi` runs fail on each of their faulty
designs, the floorplan check passes with the tie cells within their fanout
and reach, and the gated units `lane_enc`, `lane_merge`, `evt_count` and
`ring_node` are proved equal to their ungated forms with one faulty copy of
each refuted. The bounded attempts on `tu_pack` and the `loop_keep` mutant
came in after fe33476 and ran on the same RTL in a `make
gate-equivalence` of their own (*Verification plan*, "Gate equivalence").

## What is closed and what is open

Open for release 3.0, the memory self-test: its specification is in the
tree, and nothing else of it. Still to do are the RTL (the test unit, the
BIST port wiring with the BIST clocks on each macro's `B_CLK` net, the hold
of the DSI side, the registers), the bench cases and faulty memory models
with their `[[fault]]` entries, the layout with the column gap sized from
the nets that cross it and the read capture cells placed by their SRAMs,
zero overflow on three placement draws, the test's power and IR drop, the
views and the sign-off run. None of the tests that the design review names
for M1 to M5 has run.

Release 2.1 ends in **SIGNOFF PASS** (run r23) from one `make signoff` in a
clean clone, and every project script of that run passes. `signoff/pending`
is empty.

Closed in release 2.1:

* The start utilization is 51.7% on the frozen outline, against 53.8% in
  release 2.0 and the specification's 52% within 51 to 53%. The three levers
  are measured each on its own in run r22: tie cells shared among nearby
  tied pins (0.7 points), the staging window at 24 bytes (0.9 points, run
  r20) and synthesis at high effort (0.5 points). Function, throughput,
  outline, pins, pin order, macro placement and limits are unchanged.
* Global routing ends with 0 tracks over capacity before detailed routing.
  The routing stage reads the router's congestion markers of its last global
  route, prints the figure and stops on an overflow or on markers that it
  cannot read (`make check-overflow-variants` shows it failing on a congested
  route and on seven unreadable files). The smaller netlist needed a new
  placement density and a full global route after the congestion rounds
  (run r22).
* The clock-pin slew at the typical corner is back to 62.7 ps from
  100.9 ps: one register of release 2.0 hung on a leaf across an SRAM row,
  and the clock tree stage now moves such registers to a leaf on their side
  (run r21).
* `runs/signoff.csv` holds the rows of the configuration in the tree only.
* The `loop_keep` mutant of `pkt_parse` was tried against the RTL in the
  gate equivalence set-up, with all outputs compared and three word rules of
  `lane_merge` assumed; the proof stayed undecided after 20 and 45 minutes,
  so the survivor stays listed as argued. `tu_pack` was proved equal to its
  ungated form on its outputs at `STAGE_BYTES` 24 in one run (933 s), with
  three rules of the raster and the read side assumed, and one faulty copy
  refuted; a run on this tree beside the sign-off run stopped undecided at
  the 1,200 s bound, so the check treats it as a bounded attempt
  (*Verification plan*, "Gate equivalence").

Margins given away against release 2.0, each with its cause in runs r22
and r23: setup at slow falls from +0.831 to +0.587 ns. The worst path is now
an SRAM read, from `B_DOUT[15]` of `u_rb_mem.u_bank1_m2` to its capture flop,
which the routability-driven placement that the routing needs left in the
south band, so the output runs round the end of the SRAM row; the flow's own
worst path is the packer's read decision, which the repair after the clock
tree cannot take past +0.64 ns. A trial that held the capture flops in their
channels overflowed the global route by 1,778 tracks (run r23). The `lclk`
insertion delay rises from 1.970 to 2.297 ns (0.40 ns under its bound) with
the spread placement, and the `edp_*` output budget's slack with it, from
+3.348 to +2.745 ns.

Known weaknesses, the first five also listed in the design review and
the verification plan: the eight SRAMs have no test access from outside the
block (every BIST pin is tied inside it and no scan path reaches the arrays), so the chip
cannot test the memories; the scramblers of unused lanes run free, because
a lane-count change need not pass through link training; the `meet`,
read-budget, fault and full frame runs use probes, copies or lengths that
the sign-off bench cannot take and run outside the sign-off command and CI;
the load-enable gates of `tu_pack` and the other units hold data that the
ungated registers would not, so they can only be proved on the outputs, and
the proof of `tu_pack` rests on assumed rules of its drivers, stayed
undecided at `STAGE_BYTES` 32 and 48 and in one of two runs at 24, and
the outputs of the raster, `lane_align` and `rb_write` differ from those of their ungated forms within
three clocks, while the other units were not tried; the read budget holds
per column, counted to the first of its bytes to leave, and the later bytes
of a column that a transfer unit splits can wait through the fill (up to 39
link clocks in the model at the lowest valid count); staging window bytes 16
to 23 are loaded and never read, so a mutant drawn on them would survive;
the zero overflow before detailed routing rests on the placement draw (a
third draw at the adopted settings left 1,351 tracks, run r22), so a
netlist change needs it checked again; the placed layout holds 108 more tie
cells than the floorplan counts, because the pins of cells are grouped
again by place; CI takes 37 minutes alone, against its aim of 20.

## Using the repository

The repository needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys, SymbiYosys, Verilator, Python 3 and the IHP SG13G2
PDK under `$PDK_ROOT`.

| command | result |
| --- | --- |
| `make ci` | the test command (37 minutes, 2,244 s, alone on the machine in a clean clone of 3314b4a, against an aim of 20 minutes: the sign-off command's bench and coverage took 18 minutes and its mutants 20, most of it in model compiles that use one core): sign-off of the lock, design, bench, mutants and coverage, beside the flow through detailed placement, the floorplan, scan and pin-order checks and their faulty variants, the gating report and its faulty copies, the early constraint check on the placed design, and the equivalence proof of the placed netlist |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow up to that stage, in `build/brg_vcore` |
| `make views`, `make check-views` | the hand-off views in `build/brg_vcore/views` and their read-back check with its broken copies |
| `make signoff` | the layout, its views and the project's own checks (clock report, trunks, scan shift, four-state run, gating report, floorplan and scan targets, pin order, the meet run, the read budget, the gate equivalence, the polarity and DSI reset faulty designs), then the sign-off run; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make port-slack` | slack of every port group against its budget and the PHY views, at the slow, typical and fast corners |
| `make ir-feed` | static IR drop of a routed build with the chip's TopMetal2 straps every 400 and 800 um |
| `make full-frame`, `make bench-meet`, `make read-budget`, `make gate-equivalence` | one whole 1920x1200 frame at 60 Hz on two lanes; the requests that meet in one clock; link clocks from each buffer read address to the first byte of it on the lanes; the gated units against their ungated forms, with `tu_pack` (at `STAGE_BYTES`, by default the RTL's) and `pkt_parse` against its `loop_keep` mutant as bounded attempts |
| `make polarity-faults`, `make reset-faults` | the `polarity` and `rst_dsi` runs against their faulty designs |
| `tests/regress/run_stage_bytes.sh` | the `one_lane`, `fill`, `workload`, `wuxga2` and `window` runs at `STAGE_BYTES` 24, 32 and 48 |

The hand-off views are the GDS, the netlist with and without fill cells, a
LEF abstract, Liberty models at the slow, typical and fast corners, SPEF at
three extraction corners, plain SDC for the functional and shift modes, and
both PHY black-box views at three corners. The integration notes in
[doc/integration.rst](doc/integration.rst) give the outline, pin map, clock,
supply, scan and reset figures that the chip needs, what each view holds, and
what changes between the releases.

The specification is in [doc/](doc/index.rst): the interface, the
microarchitecture, the plan with its derived margins, the design review, the
integration notes and the verification plan. Runs that decided something are
recorded in [runs/](runs/README.rst).
