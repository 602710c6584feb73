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

Release 3.2 is this tree. It is release 3.1 with two faults of the RTL
mended. No BS sequence starts before the VB-ID, Mvid, Maud and MSA of the BS
before it are sent, so an apply of pattern 3 that loads at the BS starting
vertical blanking keeps that BS's VB-ID and MSA, and the idle pattern follows
them. The words of discarded records are released, so the frame after a lost
VSS is shown even when a frame is larger than the rate buffer. Function
otherwise, register map (`VERSION` 0x04), outline, pins and macro places are
those of release 3.0. Its layout, views, project checks and sign-off run come
from one `make signoff` in a clean clone of 7b6aa87, which ends in
**SIGNOFF PASS** (run r30).

Release 3.1 is commit a744552. It mended three faults of release 3.0:
`ECC_SINGLE` and `CRC_ERROR` count both events of an 8-byte word however
many such words follow, the rest of a row after `rst_dsi_n` carries zeros or
its own bytes only, and a load during the frame lock hold sends its MSA whole
before the held line's BS (run r29).

Release 3.0 is commit 57b662a. It adds a memory self-test of the eight SRAMs
through their own BIST ports, at the link clock, started and read over the
register ring: March C- over all 256 words with the solid and the
checkerboard backgrounds, 5,134 link clocks (38.0 us) of BIST enable, with the
pass or fail of each macro and the first failing macro, address, background
and bits (*Interface of brg_vcore*, "Memory self-test"). The SRAM array is
wider than in release 2.1 (an 80 um column gap and 116 um channels), and the
test keeps the first failing word of each channel of the array in registers
of that channel. Release 3.0 is not signed off: in its `make signoff` (run
r28) every sign-off check that ended passed, and the `faults` and `record`
checks had not ended when the run had to stop.

Release 2.1 is commit fe33476. It has the
function, register map, outline, pins, pin order and macro placement of
release 2.0, and recovers area to start at 51.7% utilization: a staging
window of 24 bytes, tie cells shared among nearby tied pins, synthesis at
high effort, and a new placement and routing of the smaller netlist. Release
2.0 holds `LANE_POLARITY`, which inverts the symbols of any lane for a board
that swaps its P and N wires, and reads each buffer column as late as the
symbols that need it allow, so that every column leaves on the lanes within
8 link clocks of its read address.

The picture is the routed release 3.2 block (run r30).

![Routed brg_vcore](doc/images/brg_vcore.png)

## Releases

| release | commit of its figures | sign-off run | verdict |
| --- | --- | --- | --- |
| 1.0 | e10f746 (layout of b76843f, same inputs) | `release3` (run r12) | SIGNOFF PASS |
| 1.0, built again | 9e6bedd | `brg_vcore` (run r16) | SIGNOFF PASS |
| 1.1 | 9e6bedd | `brg_vcore_eco1` (run r16) | SIGNOFF PASS |
| 2.0 | e64c262 | `brg_vcore` (run r19) | SIGNOFF PASS |
| 2.1 | fe33476 | `brg_vcore` (run r23) | SIGNOFF PASS |
| 3.0 | 57b662a | `brg_vcore` (run r28) | not signed off: every ended check passed, `faults` and `record` unfinished |
| 3.1 | a744552 | `brg_vcore` (run r29) | SIGNOFF PASS |
| 3.2 | 7b6aa87 | `brg_vcore` (run r30) | SIGNOFF PASS |

Release 3.2 comes from one `make signoff THREADS=4 SIGNOFF_THREADS=10
SIGNOFF_RECORD=--record` in a clean clone of 7b6aa87 (run r30): the layout,
its views and their read-back check, then the project's own checks beside the
sign-off run. It took 67 minutes. The commits after 7b6aa87 change
documents, run records, the sign-off record and the pictures.

Release 3.1 comes from the same command in a clean clone of a744552 (run
r29), which took 65 minutes.

Release 3.0 comes from the `make signoff` of a clean clone of 57b662a (run
r28). It stopped in the project's checks at the clock report's faulty copies,
whose check crashed on an SRAM clock pin with no net; after the fix
(c1e9178, a script that neither the layout nor the sign-off run reads) the
variant check and the sign-off run ran in the same clone as commands of their
own, and the sign-off run had not ended when the work stopped.

Release 2.1 comes from one `make signoff THREADS=8 SIGNOFF_THREADS=7` in a
clean clone of fe33476: the layout, its views and their read-back check,
the project's own checks and the sign-off run of `signoff/brg_vcore.toml`
(run r23). The build and the project's checks took 31 minutes and the
sign-off run 66 minutes. The commits after fe33476 change documents, run
records, the sign-off record and the picture, and add the bounded attempts
of the gate equivalence (its script, cases and make line), which ran on
their own (run r23). Nothing that the layout or the sign-off run reads
changed up to a8b01a1; the commits after it are release 3.0.

Each release is built from its own commit in a clean clone with
`git checkout COMMIT` and `make signoff THREADS=8 SIGNOFF_THREADS=7`
(releases 3.0 to 3.2 were built with `THREADS=4 SIGNOFF_THREADS=10`).
Release 2.1 is commit fe33476 and release 2.0 commit e64c262, each with its
own sign-off configuration.
Releases 1.0 and 1.1 are built from commit 616eaac, the last commit that
holds the ECO of release 1.1: it builds release 1.0 in `build/brg_vcore`
and release 1.1, the ECO on that routed block, in `build/brg_vcore_eco1`,
with both view sets, the project's checks and both sign-off configurations
(`signoff/brg_vcore.toml` and `signoff/brg_vcore_eco1.toml` of that
commit). The releases are also listed in [runs/README.rst](runs/README.rst).

## Targets and results

Release 3.2 figures come from the sign-off run `brg_vcore` of r30 (all modes
and corners, recorded in `runs/signoff.csv`), or from the project's own
scripts on the same layout in the same `make signoff`, unless the row names
another run. Release 3.1 figures are those of r29 and release 3.0 figures
those of r28. `STAGE_BYTES` is 24 in all three.

| target | specification | release 3.0 (r28) | release 3.1 (r29) | release 3.2 (r30) | source |
| --- | --- | --- | --- | --- | --- |
| setup, func mode, slow / typical / fast | slack >= 0 with aging and OCV derates | +0.796 / +2.951 / +3.418 ns | +0.887 / +2.952 / +3.415 ns | +0.587 / +3.022 / +3.487 ns | sign-off `slack` |
| hold, func mode, slow / typical / fast | slack >= 0, no aging credit | +0.322 / +0.177 / +0.069 ns | +0.431 / +0.192 / +0.053 ns | +0.434 / +0.258 / +0.106 ns | sign-off `slack` |
| setup, shift mode, slow / typical / fast | slack >= 0 | +2.636 / +4.493 / +5.543 ns | +3.063 / +4.714 / +5.663 ns | +3.044 / +4.696 / +5.642 ns | sign-off `slack` |
| hold, shift mode, slow / typical / fast | slack >= 0 | +0.322 / +0.177 / +0.078 ns | +0.431 / +0.192 / +0.053 ns | +0.434 / +0.258 / +0.126 ns | sign-off `slack` |
| clocks | lclk 135 MHz, dsi_byteclk 75 MHz, rclk 25 MHz | met at 7.407, 13.333 and 40.0 ns | met at 7.407, 13.333 and 40.0 ns | met at 7.407, 13.333 and 40.0 ns | sign-off `sdc`, `slack` |
| I/O budgets | eDP out 3.0 ns, DSI in 5.3 ns, ring 20 ns | met; `edp_*` setup +3.265 ns, `ppi_*` hold +0.091 ns (fast) | met; `edp_*` setup +2.946 ns, `ppi_*` hold +0.175 ns (fast) | met; `edp_*` setup +3.085 ns, `ppi_*` hold +0.172 ns (fast) | sign-off `constrained`; `make port-slack` at three corners |
| insertion delay, lclk, max (slow) | <= 2.7 ns to flops and both SRAM clock pins | 2.177 ns to flops, 1.858 ns to `B_CLK`, both BIST clock pins of every SRAM within 1 ps of it | 2.332 ns to flops, 1.844 ns to `B_CLK`, both BIST clock pins of every SRAM within 1 ps of it | 2.278 ns to flops, 2.043 ns to `B_CLK`, both BIST clock pins of every SRAM within 1 ps of it | `scripts/clock_report.tcl` |
| insertion delay, dsi_byteclk, max (slow) | <= 2.7 ns | 1.606 ns to flops, 1.534 ns to `A_CLK` | 1.581 ns to flops, 1.494 ns to `A_CLK` | 1.636 ns to flops, 1.469 ns to `A_CLK` | `scripts/clock_report.tcl` |
| clock-pin slew, typical | <= 150 ps | 52.5 ps (sign-off `clocks` passed) | 53.3 ps (sign-off `clocks` passed) | 62.8 ps (sign-off `clocks` passed, 62.1 ps) | `scripts/clock_report.tcl`; sign-off `clocks` |
| max transition | 0.5 ns clock, 1.0 ns data | no pin over | no pin over | no pin over | sign-off `electrical` |
| clock trunks | Metal4/Metal5 at double width and spacing | 100% of 42.8 mm | 100% of 41.0 mm | 100% of 39.5 mm | `scripts/check_trunks.py` |
| static IR drop per rail | <= 24 mV | 1.50 mV (`VDD`; `VSS` 1.28 mV); 1.30 mV over the memory test (`make bist-power`) | 1.64 mV (`VDD`; `VSS` 1.31 mV); 1.56 mV over the memory test (`make bist-power`) | 1.46 mV (`VDD`; `VSS` 1.15 mV); 1.87 mV over the memory test (`make bist-power`) | sign-off `ir` (TopMetal2 feed every 200 um) |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS matched, 0 antenna, 0 router violations | 0 DRC, LVS matched, 0 antenna, 0 router violations | 0 DRC, LVS matched, 0 antenna, 0 router violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| global routing before detailed routing | (project) 0 tracks over | 0 tracks on draws 1 to 3 (run r27) | 0 tracks on draw 2 (4 on draw 1, run r29) | 0 tracks on draws 1, 2 and 3 (run r30) | route stage (run r22) |
| DSI input, link output | 8 bytes per byte clock, 16 symbols per link clock | 8.00, 16.00 | 8.00, 16.00 | 8.00, 16.00 | bench `workload` |
| underflows | 0 | 0 (`workload`, `wuxga2`) | 0 (`workload`, `wuxga2`; full frame, run r29) | 0 (`workload`, `wuxga2`; full frame, run r30) | bench; `make read-budget` with `RUNS=full_frame` |
| read address to PHY symbols | at most 8 link clocks | 7 to 8 in every bench run, at `STAGE_BYTES` 24, 32 and 48 (r28) | 7 to 8 in every bench run, at `STAGE_BYTES` 24, 32 and 48 (r29) | 7 to 8 in `one_lane`, `wuxga2`, `workload`, `fill` and `window`, at `STAGE_BYTES` 24, 32 and 48 (r30) | `make read-budget` (runs r18, r20, r23) |
| size | about 27,000 instances | 27,232 synthesized | 27,214 synthesized | 27,047 synthesized | sign-off `size` |
| layout cells, without fillers | (recorded) | 36,576 cells, 0.684 mm2 | 37,179 cells, 0.696 mm2 | 37,139 cells, 0.690 mm2 | `6_final.def` |
| die area | <= 2,463,300 um2 (goal) | 2,463,266 um2 | 2,463,266 um2 | 2,463,266 um2 | sign-off `goals` |
| start utilization | 51 to 53%, 52% aimed | 52.96% | 52.998% | 52.90% | `scripts/check_floorplan.py` |
| power | (recorded) | 28.0 mW (the memory test: 32.7 mW, `make bist-power`) | 28.0 mW (the memory test: 32.3 mW, `make bist-power`) | 28.1 mW (the memory test: 32.6 mW, `make bist-power`) | sign-off `power` (workload, slow corner) |
| coverage, lines / branches | 90% | 96.9% / 95.0% | 97.2% / 95.5% | 97.2% / 95.6% | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 100.0% / 100.0% (30 of 30, 20 of 20) | 100.0% / 100.0% (30 of 30, 20 of 20) | 96.7% / 100.0% (29 of 30, 20 of 20, one survivor argued equivalent) | sign-off `mutants` |
| clock gating | (project) | 62.7% (3,702 of 5,903) | 62.7% (3,702 of 5,901) | 62.7% (3,702 of 5,902) | `scripts/gating_report.py` |

The core is 1954.56 x 1224.72 um. In the `make signoff` of r30 the scan
shift simulation flushes all eight chains (5,902 flops, a full load of 815
shift clocks), the four-state run finds no unknown control output after
reset, the requests that meet in one clock (`make bench-meet`) come out as
the interface states, the read budget holds in its five runs with its faulty
copy caught, the `polarity`, `rst_dsi`, `errors`, `one_lane` and `discard`
runs fail on each of their faulty designs, the floorplan check passes with
the tie cells within their fanout and reach, the gated units `lane_enc`,
`lane_merge`, `evt_count` and `ring_node` are proved equal to their ungated
forms with one faulty copy of each refuted, and both bounded attempts,
`tu_pack` at `STAGE_BYTES` 24 and `loop_keep`, stay undecided at 1,200 s
(*Verification plan*, "Gate equivalence"). In the `make signoff` of commit
c7d959a, on the same RTL, `tu_pack` was proved in 1,079 s.

## What is closed and what is open

Release 3.2 ends in **SIGNOFF PASS** (run r30) from one `make signoff` in a
clean clone, and every project script of that run passes, with the
`tu_pack` and `loop_keep` attempts reported as undecided bounded attempts.
`signoff/pending` is empty. Closed in release 3.2:

* No source of a BS sequence (a line's BS, the hold's BS and the idle
  cadence) starts while the VB-ID, Mvid, Maud and MSA of the BS before it
  are being sent. An apply of pattern 3 that loads at the BS starting
  vertical blanking keeps that BS's VB-ID 0x01 and its MSA, and the first
  idle BS follows one link clock after the MSA's SE on one, two and four
  lanes (run r30).
* The words of discarded records are released: from a discard until the
  next use, the read address follows the first record still queued. The
  frames after a lost VSS are shown when a frame is larger than the buffer,
  and the lock is met when a discarded back porch line and `WATERMARK`
  together exceed it (run r30).
* The eDP monitor fails any BS, SR or BE sequence where a VB-ID, Mvid or
  Maud is due, `one_lane` applies the idle pattern in video on each lane
  count, and the new `discard` run (after `window`, in one simulation) sends
  a lost VSS and back porch pixels. `make idle-faults` and `make
  skip-faults` show both runs failing on patches that restore the RTL lines
  of 06605c5, and `discard` also on a read side that moves only to each
  discarded record's own address. `one_lane` also fails on an idle cadence
  counter that runs free while video is sent, a mutant that had survived the
  sign-off run of commit c7d959a (run r30).
* The layout of the changed netlist: placement draws 1, 2 and 3 all end
  global routing with 0 tracks over and route clean, and draw 2 stays the
  default with the most setup slack. The start utilization is 52.90%
  (run r30).
* `make full-frame` passes on the RTL of release 3.2 (1,208 rows exact).
  `make port-slack`, `make bist-power` (32.6 mW, 1.87 mV) and `make ir-feed`
  (1.51 mV `VDD` and 1.25 mV `VSS` with the chip's TopMetal2 straps every
  400 um, 2.07 and 2.58 mV every 800 um) ran on the build of a second clean
  `make signoff` (commit c7d959a), whose layout is the release's, and `bash
  .ci/run` passed in 415 s in a clean clone of 7b6aa87.

Closed in release 3.1, with its own figures (run r29):

* `ECC_SINGLE` and `CRC_ERROR` count every corrected header and bad checksum
  of a word, up to 255, however many words with two follow; the counter adds
  up to two events in one clock.
* After `rst_dsi_n`, and after the memory test's buffer clear, the link side
  takes no column and no line record in the clear's first clock, so the rest
  of the row is zeros or its own bytes.
* A load during the frame lock hold, and the first lock, send their MSA whole
  before the held line's BS.
* The routed hold repair aims at 0.15 ns, against the sign-off's min-RC fast
  corner.

Closed in release 3.0, with its own figures (runs r27, r28):

* The memory self-test in the RTL (`mbist`, the DSI side's hold in
  `rb_write`, every BIST pin of the eight SRAMs driven in `rb_mem` with the
  enables gated by `scan_en`, the registers in `ring_node`) and in the model,
  with the design review's cases M1 to M5 and N1 to N8 answered in the
  interface and the RTL (*Design review of brg_vcore*, last two sections).
  RTL assertions check that the two ports never meet on one word and that
  no functional enable is high around a BIST enable change. Each channel of
  the SRAM array keeps the first failing word of its own four macros, so only
  eight mismatch flags and two words leave the array (run r27).
* The bench cases within the twelve runs, with every release 2.1 check kept.
  The diff of `tb/` against fe33476 adds runs, checks and figures and removes
  none; besides the `VERSION` value it changes only the run dispatcher, which
  starts each run's body as a process of its own (run r26).
* A faulty macro model written for the project with the seven fault classes:
  `make mbist-faults` reports for each class in macro 6, for faults in both
  channels and for two macros failing in one read the macro, first failing
  address, background, March element and bits that
  `tests/cases/sram_faults/expected.txt` derives from the algorithm (15
  rows), and counts 5,134 link clocks on every BIST enable. Nine `[[fault]]`
  entries of the sign-off configuration plant the classes, and the sign-off
  `faults` check passed all nine in run r29.
* The layout on the wider array: an 80 um column gap and 116 um channels with
  39.62 um pin-edge halos, the read capture flops and the SRAM tie cells at
  their pins, the packer's last stage in a region that also rises 80 um up
  the east band, 15% of Metal4 and Metal5 kept in hand at global routing,
  and the trunk drawn into all three clock pins of every SRAM's `lclk` leaf
  net (runs r27, r28). Global routing ends with 0 tracks over before
  detailed routing on placement draws 1, 2 and 3, and the start utilization
  is 52.96%.
* Setup at the slow corner is +0.796 ns, against +0.587 ns in release 2.1
  and the +0.831 ns of release 2.0 that was aimed at. The worst path is the
  raster's command into the packer's level register, the path that limited
  release 2.0 as well; the SRAM reads follow at +0.813 ns (`u_bank0_m1` into
  its capture flop), with every capture flop placed at its `B_DOUT` pin
  (run r28). Hold at the fast corner is +0.069 ns.
* Both BIST clock pins of every SRAM hang on the leaf net of its `B_CLK`:
  the clock report gives their arrival within 1 ps of `B_CLK` on the
  extracted layout and fails when a pin is elsewhere.
* The memory test's power and static IR drop over its run in the `wuxga2`
  bench run: 32.7 mW and 1.30 mV against 24 mV (`make bist-power`, run r28),
  beside the workload's 28.0 mW; the integration notes say how the chip
  should schedule it.
* The sign-off crossings check named the memory test's buffer clears of the
  pointer synchronizers on the first routed netlist, and they are now listed
  among the synchronizers' gates in the configuration (run r27).
* CI: `make ci` took 531 s in a clean clone of ac3e6db with a layout run
  beside it (562 s alone on 1dc3b98, run r26), against the aim of 20
  minutes.

Open for release 3.2, with the cause where it is known:

* Setup at the slow corner is +0.587 ns, against +0.887 ns in release 3.1.
  The worst path is an SRAM read (`u_bank0_m2` into its capture flop), whose
  capture clock arrives through the column's clock gate about 0.4 ns before
  the SRAM's `B_CLK` with the derates; the tree of the new placement was not
  balanced by hand.
* The cause of the long `lclk` trees seen on some placement draws (release
  3.1's draw 3, and draw 2 at the clock tree stage of the first netlist of
  run r30) was not traced.
* The flow's routed hold repair works on nominal extraction, and the
  sign-off's fast corner at min RC finds some capture trees up to 0.12 ns
  later, so the flow aims at 0.15 ns; the sign-off gives +0.106 ns.
* The memory test's power is averaged over the bench's window from the start
  write to the read of done, which holds about 520 link clocks outside the
  BIST enables, so the test alone draws up to a tenth more than the figure.
* The bounded proof of the `loop_keep` mutant stays undecided at 1,200 s.
* The mutant that holds `!done_q` at 1 in `rb_read`'s column reads survives
  the sign-off's `mutants` check (29 of 30). By the RTL it cannot change an
  output, since the read register never sets a ready flag while `done_q` is
  set, so no column is read then anyway; the sign-off's proof did not settle
  it (run r30).
* The bounded proof of `tu_pack` at `STAGE_BYTES` 24 was undecided at
  1,200 s in the release run and proved in 1,079 s in the run before it.
* A reset in row 1 of the four-lane 64-pixel format gave later frames whose
  rows did not match the host's, on the RTL of ff0467c and on that of
  release 3.1 alike. It was not traced, and the bench's four-lane reset
  case is the older one of the `rst_dsi` run.
* The bench does not reset during vertical blanking between the hold and the
  first active row, does not start a host frame in the clock of a load in the
  hold, and checks the first lock's MSA only by the monitor's rule for every
  MSA. Its aim at the held line's BS is measured, not exact. It does not
  load pattern 3 while the hold's MSA runs (two applies in the hold loaded
  43 link clocks apart, and a one-lane MSA lasts 13) or in the clock of the
  held line's BS, and the monitor does not check that every BS, SR or BE
  sequence starts at the first symbol of a link clock.
* Found in reading the RTL and not tested: after `rst_ring_n` during a
  memory test, `MBIST_STATUS` reads 0x00 until the link side's results
  return, so a poll that stops on busy low sees no result; the lane skew
  counter allows a start 7 byte clocks late while the alignment buffer
  overruns at 7 words, so with continuous data the block accepts up to 6
  (*Interface of brg_vcore*, "DSI input").
* A BE is not held back while the tail of the BS before it runs, as a BS
  is. It can meet an MSA only with `V_START` 0, where no line of vertical
  blanking follows the last active line, and no setting of the bench has
  `V_START` 0; this follows from the RTL and was not simulated.
* The MSA takes its bytes from the active settings in each clock, so a load
  while an MSA runs would change its later bytes. No apply was found that
  loads during an MSA (see the bench item above); this follows from the RTL.
* After a discard the read side follows the head of the record queue until
  the next use. A discard between a use and its line start would need
  records queued out of line order, which the DSI side does not produce
  (line numbers that wrap after many lost VSS would); the row would then be
  read from the wrong address. Not simulated.

Release 2.1 ended in **SIGNOFF PASS** (run r23) from one `make signoff` in a
clean clone, and every project script of that run passed.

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
  refuted; a run on the release 2.1 tree beside the sign-off run stopped undecided at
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

Known weaknesses, the first four also listed in the design review and
the verification plan: the scramblers of unused lanes run free, because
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
the zero overflow before detailed routing holds on placement draws 1 to 3
of release 3.2 (on draws 2 and 3 only of release 3.1), and each netlist
change draws them anew; the placed layout holds more tie cells than the floorplan
counts, because the pins of cells are grouped again by place.

## Using the repository

The repository needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Yosys, SymbiYosys, Verilator, Python 3 and the IHP SG13G2
PDK under `$PDK_ROOT`.

| command | result |
| --- | --- |
| `make ci` | the test command (7 minutes, 415 s in a clean clone of 7b6aa87 with an empty `HOME` beside a sign-off run, run r30, against an aim of 20 minutes): the sign-off command's lock, design and bench, its mutants and its coverage as three runs of their own, beside the flow through detailed placement, the floorplan, scan and pin-order checks and their faulty variants, the gating report and its faulty copies, the early constraint check on the placed design, and the equivalence proof of the placed netlist |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow up to that stage, in `build/brg_vcore` |
| `make views`, `make check-views` | the hand-off views in `build/brg_vcore/views` and their read-back check with its broken copies |
| `make signoff` | the layout, its views and the project's own checks (clock report, trunks, scan shift, four-state run, gating report, floorplan and scan targets, pin order, the meet run, the read budget, the gate equivalence, the faulty designs of the polarity, DSI reset, error count, frame lock hold, idle load and discard runs, the memory test's fault runs, the clock report's faulty copies) beside the sign-off run; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make bist-power` | power and static IR drop of the routed block over the first memory test of the `wuxga2` run |
| `make port-slack` | slack of every port group against its budget and the PHY views, at the slow, typical and fast corners |
| `make ir-feed` | static IR drop of a routed build with the chip's TopMetal2 straps every 400 and 800 um |
| `make full-frame`, `make bench-meet`, `make read-budget`, `make gate-equivalence` | one whole 1920x1200 frame at 60 Hz on two lanes; the requests that meet in one clock; link clocks from each buffer read address to the first byte of it on the lanes; the gated units against their ungated forms, with `tu_pack` (at `STAGE_BYTES`, by default the RTL's) and `pkt_parse` against its `loop_keep` mutant as bounded attempts |
| `make polarity-faults`, `make reset-faults`, `make count-faults`, `make hold-faults`, `make idle-faults`, `make skip-faults` | the `polarity`, `rst_dsi`, `errors`, `one_lane` (twice) and `discard` runs against their faulty designs |
| `make mbist-faults`, `make mbist-faults-wrong` | the memory test against each fault class of the project's faulty macro model, checked against `tests/cases/sram_faults/expected.txt`, with the BIST enable length counted; and the same run against a wrong expectation, which must fail |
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
