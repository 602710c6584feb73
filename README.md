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

Release 2.0 is the design of this tree. It has `LANE_POLARITY`, which
inverts the symbols of any lane for a board that swaps its P and N wires, in
its RTL (release 1.1 added it as an ECO), and its staging window reads each
buffer column as late as the symbols that need it allow, so that every
column leaves on the lanes within 8 link clocks of its read address. The
block is laid out again on the outline, pins, pin order and macro places of
release 1.0.

![Routed brg_vcore](doc/images/brg_vcore.png)

## Releases

| release | commit of its figures | sign-off run | verdict |
| --- | --- | --- | --- |
| 1.0 | e10f746 (layout of b76843f, same inputs) | `release3` (run r12) | SIGNOFF PASS |
| 1.0, built again | 9e6bedd | `brg_vcore` (run r16) | SIGNOFF PASS |
| 1.1 | 9e6bedd | `brg_vcore_eco1` (run r16) | SIGNOFF PASS |
| 2.0 | e64c262 | `brg_vcore` (run r19) | SIGNOFF PASS |

Release 2.0 comes from one `make signoff THREADS=8 SIGNOFF_THREADS=7` in a
clean clone of e64c262: the layout, its views and their read-back check, the
project's own checks and the sign-off run of `signoff/brg_vcore.toml` (run
r19). The commits after e64c262 change only documents, run records, the
picture and the tool check of the CI script.

Releases 1.0 and 1.1 are built from commit 616eaac, the last commit that
holds the ECO of release 1.1. In a clean clone, `git checkout 616eaac` and
`make signoff THREADS=8 SIGNOFF_THREADS=7` build release 1.0 in
`build/brg_vcore` and release 1.1, the ECO on that routed block, in
`build/brg_vcore_eco1`, with both view sets, the project's checks and both
sign-off configurations (`signoff/brg_vcore.toml` and
`signoff/brg_vcore_eco1.toml` of that commit). The releases are also listed
in [runs/README.rst](runs/README.rst).

## Targets and results

Release 2.0 figures come from the sign-off run `brg_vcore` of r19 (all modes
and corners, recorded in `runs/signoff.csv`), or from the project's own
scripts on the same layout in the same `make signoff`, unless the row names
another run. Release 1.1 figures are those of `brg_vcore_eco1` in run r16.
Both releases were built with `STAGE_BYTES` 48. The RTL default of the tree
is now 24 (run r20). Its one trial in the release 2.0 flow failed in
routing, with global-routing overflow and a deeper `lclk` tree.

| target | specification | release 1.1 (`brg_vcore_eco1`, r16) | release 2.0 (`brg_vcore`, r19) | source |
| --- | --- | --- | --- | --- |
| setup, func mode, slow / typical / fast | slack >= 0 with aging and OCV derates | +0.541 / +2.976 / +3.417 ns | +0.831 / +2.946 / +3.392 ns | sign-off `slack` |
| hold, func mode, slow / typical / fast | slack >= 0, no aging credit | +0.256 / +0.137 / +0.046 ns | +0.274 / +0.143 / +0.058 ns | sign-off `slack` |
| setup, shift mode, slow / typical / fast | slack >= 0 | +3.058 / +4.775 / +5.765 ns | +3.078 / +4.737 / +5.692 ns | sign-off `slack` |
| hold, shift mode, slow / typical / fast | slack >= 0 | +0.286 / +0.143 / +0.046 ns | +0.274 / +0.143 / +0.058 ns | sign-off `slack` |
| clocks | lclk 135 MHz, dsi_byteclk 75 MHz, rclk 25 MHz | met | met at 7.407, 13.333 and 40.0 ns | sign-off `sdc`, `slack` |
| I/O budgets | eDP out 3.0 ns, DSI in 5.3 ns, ring 20 ns | met; `edp_*` setup +2.719 ns, `ppi_*` hold +0.069 ns (fast) | met; `edp_*` setup +3.348 ns, `ppi_*` hold +0.221 ns (fast) | sign-off `constrained`; `make port-slack` at three corners |
| insertion delay, lclk, max (slow) | <= 2.7 ns to flops and both SRAM clock pins | 2.172 ns to flops, 1.929 ns to `B_CLK` | 1.970 ns to flops, 1.609 ns to `B_CLK` | `scripts/clock_report.tcl` |
| insertion delay, dsi_byteclk, max (slow) | <= 2.7 ns | 1.821 ns to flops, 1.707 ns to `A_CLK` | 1.520 ns to flops, 1.381 ns to `A_CLK` | `scripts/clock_report.tcl` |
| clock-pin slew, typical | <= 150 ps | 54.9 ps (sign-off 52.7 ps) | 98.6 ps (sign-off 100.9 ps) | `scripts/clock_report.tcl`; sign-off `clocks` |
| max transition | 0.5 ns clock, 1.0 ns data | no pin over | no pin over | sign-off `electrical` |
| clock trunks | Metal4/Metal5 at double width and spacing | 100% of 43.5 mm | 100% of 36.4 mm | `scripts/check_trunks.py` |
| static IR drop per rail | <= 24 mV | 1.90 mV | 1.41 mV (`VDD`; `VSS` 1.26 mV) | sign-off `ir` (TopMetal2 feed every 200 um) |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS matched, 0 antenna, 0 router violations | 0 DRC, LVS matched, 0 antenna, 0 router violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| global routing before detailed routing | (project) 0 tracks over | 13 tracks (release 1.0 layout) | 0 tracks | route stage (run r17) |
| DSI input, link output | 8 bytes per byte clock, 16 symbols per link clock | 8.00, 16.00 | 8.00, 16.00 | bench `workload` |
| underflows | 0 | 0 (`workload`, `wuxga2`) | 0 (`workload`, `wuxga2`; full frame in run r18) | bench; `make read-budget` with `RUNS=full_frame` |
| read address to PHY symbols | at most 8 link clocks | up to 345 (release 1.0 RTL path, r13) | 7 to 8 in every bench run, at `STAGE_BYTES` 24, 32 and 48, and over a full frame | `make read-budget` (run r18) |
| size | about 27,000 instances | 28,246 synthesized | 28,763 synthesized | sign-off `size` |
| die area | <= 2,463,300 um2 (goal) | 2,463,266 um2 | 2,463,266 um2 | sign-off `goals` |
| start utilization | 51 to 53% | 53.3% (release 1.0 floorplan) | 53.8% (open) | `scripts/check_floorplan.py` |
| power | (recorded) | 28.3 mW | 28.2 mW | sign-off `power` (workload, slow corner) |
| coverage, lines / branches | 90% | 98.6% / 96.3% | 98.6% / 96.3% | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 96.7% / 100.0% | 93.3% / 95.0% (three survivors, below) | sign-off `mutants` |
| clock gating | (project) | 63.3% (3,554 of 5,618) | 62.1% (3,554 of 5,724) | `scripts/gating_report.py` |

The core is 1954.56 x 1224.72 um. The scan shift simulation flushes all
eight chains (5,724 flops, a full load of 776 shift clocks), the four-state
run finds no unknown control output after reset, the requests that meet in
one clock (`make bench-meet`) come out as the interface states, the
`polarity` and `rst_dsi` runs fail on each of their faulty designs (`make
polarity-faults`, `make reset-faults`), and the gated units `lane_enc`,
`lane_merge`, `evt_count` and `ring_node` are proved equal to their ungated
forms with one faulty copy of each refuted (`make gate-equivalence`), all in
the `make signoff` of r19.

## What is closed and what is open

Release 2.0 ends in **SIGNOFF PASS** (run r19) from one `make signoff` in a clean
clone, and every project script of that run passes apart from the item
listed as open.

Open, listed in `signoff/pending`:

* The start utilization of the frozen outline is 53.8% against 51 to 53%.
  Release 1.0 stood at 53.3%, after the column reads and clock gates came
  in behind the outline frozen at 52%. Release 2.0 adds 155 instances for
  the lane polarity and 427 for the late column reads (run r17). The locked
  die-area goal holds the outline, so the floorplan check reports the rule
  as open. The late reads keep at most 16 bytes in the staging window, so a
  smaller `STAGE_BYTES` is where a later release can recover area.

Since release 2.0 the staging window is 24 bytes, and the floorplan of the
tree starts at 52.9%, inside the band but above the 52% of the requirements
(run r20). The row has therefore left `signoff/pending`.

Closed in release 2.0: the read budget in the RTL (late column reads, the
model's figures, the review of the change as cases B1 to B15 in *Design
review*, "Read budget", and the measurement in every run, run r18); the
lane polarity in the RTL and the sign-off bench, with `VERSION` 0x03; zero
global-routing overflow before detailed routing (run r17); the surviving
mutant of release 1.0, the test bypass of the DSI reset synchronizer, now
killed by a check in `rst_dsi` of the byte clock at which the first burst is
taken after `rst_dsi_n` rises; the gate equivalence of every unit whose
clock gates follow the rule of *Microarchitecture of brg_vcore*, "Clock
gates and resets"; PHY views at the slow, typical and fast corners, with
`make port-slack` timing each corner in a session of its own; the bench
time stated as measured (18 s, the largest of three runs).

Known weaknesses, also listed in the design review and the verification
plan: the eight SRAMs have no test access from outside the block (every
BIST pin is tied inside it and no scan path reaches the arrays), so the chip
cannot test the memories; the scramblers of unused lanes run free, because
a lane-count change need not pass through link training; the `meet`,
read-budget, fault and full frame runs use probes, copies or lengths that
the sign-off bench cannot take and run outside the sign-off command and CI;
the load-enable gates of `tu_pack` and the other units hold data that the
ungated registers would not, so they can only be proved on the outputs:
with three rules of its drivers assumed, `tu_pack` is proved equal to its
ungated form at `STAGE_BYTES` 24 and stayed undecided after 20 minutes at
32 and 48, the outputs of the raster, `lane_align` and `rb_write` differ from
those of their ungated forms within three clocks, because the gate is the
only load enable of registers that drive them, and the other units were not
tried (*Verification plan*, "Gate equivalence"); the read budget holds per column, counted to the first of its
bytes to leave, and the later bytes of a column that a transfer unit splits
can wait through the fill (up to 39 link clocks in the model at the lowest
valid count); three mutants survive the sign-off draw of release 2.0: two act on staging
window bytes that the late reads never fill at `STAGE_BYTES` 48, and one
loads a checksum state that nothing reads, so no test can catch them (at 24
bytes the draw leaves only the last, run r20)
(*Verification plan*, "Sign-off checks"); the worst setup path runs from the
raster's command into the read decision (+0.831 ns), the look-ahead that
the late reads need; hold at the fast corner has +0.058 ns; the clock-pin
slew at the typical corner rose from 54.9 to 98.6 ps with the new tree,
within its 150 ps.

## Using the repository

The repository needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys, SymbiYosys, Verilator, Python 3 and the IHP SG13G2
PDK under `$PDK_ROOT`.

| command | result |
| --- | --- |
| `make ci` | the test command (57 minutes in a clean clone while the full sign-off of run r19 ran beside it, not measured alone since run r12's 24 minutes): sign-off of the lock, design, bench, mutants and coverage, beside the flow through detailed placement, the floorplan, scan and pin-order checks and their faulty variants, the gating report and its faulty copies, the early constraint check on the placed design, and the equivalence proof of the placed netlist |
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
