r28: release 3.0 from one make signoff
======================================

A clean clone of commit 57b662a ran ``make signoff THREADS=4
SIGNOFF_THREADS=10 SIGNOFF_RECORD=--record`` once. It built the release 3.0
layout from its RTL, constraints and scripts to GDS, its views with their
read-back check, and the project's own checks, and then ran the sign-off
command on ``signoff/brg_vcore.toml``. Synthesis and layout took 5 minutes, the views and their check 2, and the
project's checks 64 (40 of them the two bounded proofs). The make signoff
then stopped at the clock report's faulty copies: the copy with ``B_CLK``
taken off its net crashed the report's BIST clock table (STA-2204) before
the report could name the pin. Commit c1e9178 mends the report, a script
that neither the layout nor the sign-off run reads; in the same clone,
pulled to c1e9178, the variant check passed (the good copy passes and both
faulty copies fail with their messages), and the sign-off step of make
signoff ran as a command of its own (``signoff run signoff/brg_vcore.toml -D
build=build/brg_vcore -j 12 --record``). When this record was written, 70
minutes into that run, every check that had ended had passed, and
``faults`` (eight of its nine entries judged, the gate-level runs of the
final netlist still going) and ``record`` had not ended, so the run has no
verdict and release 3.0 is not signed off.

Own checks: clock report (PASS, ``lclk`` 2.177 ns to flops and 1.858 ns to
the SRAM clock pins, ``A_BIST_CLK`` and ``B_BIST_CLK`` of every SRAM within
1 ps of its ``B_CLK``, worst clock-pin slew 52.5 ps at typical), trunks (100%
of 42.8 mm on Metal4 and Metal5 at double width), the last global route (0
tracks), scan shift (8 chains, 5,903 flops, chains of 793, 793, 794, 793,
638, 638, 639 and 815), the four-state run, gating report (62.7%, 3,702 of
5,903), the floorplan check (PASS, start utilization 52.96%, 572 tie cells
with the farthest load 58.6 um from its tie cell), pin order, the meet run
with its three faults, the read budget (PASS, within 8 link clocks in every
run, the extra-stage copy caught), the gate equivalence of ``ring_node``,
``lane_enc``, ``lane_merge`` and both ``evt_count`` with their faulty copies
refuted, the bounded attempts on ``tu_pack`` and the ``loop_keep`` mutant
undecided at 1,200 s as listed, the polarity and ``rst_dsi`` faulty designs,
``make mbist-faults`` (15 rows and the fault-free run) with its wrong row
caught, the overflow check's variants and the clock report's faulty copies.

Run ``brg_vcore``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  crossings    17 of 17 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  macros       7 of 7 items passed, 250 s
   PASS  bench        17 of 17 items passed, 268 s
   PASS  parasitics   3 of 3 items passed, 344 s
   PASS  electrical   19 of 19 items passed, 346 s
   PASS  corners      12 of 12 items passed, 349 s
   PASS  slack        42 of 42 items passed, 351 s
   PASS  routing      6 of 6 items passed, 407 s
   PASS  coverage     3 of 3 items passed, 517 s
   PASS  clocks       22 of 22 items passed, 666 s
   PASS  constrained  19 of 19 items passed, 666 s
   PASS  sdc          24 of 24 items passed, 667 s
   PASS  exceptions   3 of 3 items passed, 667 s
   PASS  power        5 of 5 items passed, 668 s
   PASS  lvs          10 of 10 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 778 s
   PASS  ir           2 of 2 items passed, 827 s
   PASS  rtl          7 of 7 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  drc          3 of 3 items passed, 2252 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   (faults and record still running)

====================================  ==========================  ==========================
figure                                release 2.1 (r23)           release 3.0
====================================  ==========================  ==========================
setup, func, slow / typical / fast    +0.587 / +2.917 / +3.400    +0.796 / +2.951 / +3.418
hold, func, slow / typical / fast     +0.291 / +0.138 / +0.054    +0.322 / +0.177 / +0.069
setup, shift, slow / typical / fast   +2.762 / +4.552 / +5.565    +2.636 / +4.493 / +5.543
hold, shift, slow / typical / fast    +0.291 / +0.138 / +0.054    +0.322 / +0.177 / +0.078
``edp_*`` setup slow, ``ppi_*`` hold  +2.745, +0.119              +3.265, +0.091
fast (``make port-slack``)
``lclk`` insertion, flops / SRAMs     2.297 / 2.019 ns            2.177 / 1.858 ns
``dsi_byteclk`` insertion, flops      1.836 ns                    1.606 ns
clock-pin slew, typical (own)         64.2 ps                     52.5 ps
static IR drop, ``VDD`` / ``VSS``     1.44 / 1.14 mV              1.50 / 1.28 mV
power, workload, slow corner          28.4 mW                     28.0 mW
power over the memory test            --                          32.7 mW, 1.30 mV
synthesized cells                     25,698                      27,232
start utilization                     51.7%                       52.96%
clock trunks on Metal4 and Metal5     100% of 37.2 mm             100% of 42.8 mm
global route before detailed routing  0 tracks                    0 tracks
====================================  ==========================  ==========================

Slack is in ns. Setup at slow gains 0.21 ns on release 2.1, because the
capture flops stand at their pins and the wider channels leave the reads
short. Shift setup at slow is 0.13 ns lower; its cause was not traced. The ``lclk`` tree is 0.12 ns shorter and the IR drop 0.06
mV higher.

Beside it, ``signoff/brg_vcore_bist.toml`` timed the block over the first
memory test of the ``wuxga2`` run (2,160 to 44,065 ns) on the same build:
32.68 mW at the slow corner (12.58 mW in the SRAMs, 6.79 mW in the clock
tree) and a static drop of 1.30 mV, against 28.0 mW and 1.50 mV for
the workload. The window holds about 520 link clocks outside the BIST
enables, so the test alone draws up to a tenth more than the average.

The worst setup path at the slow corner runs from the raster's command
register ``u_raster.cmd_q[11]`` into the packer's ``u_tu_pack.level[5]``
(+0.796 ns), the path that limited release 2.0 (+0.831 ns). The SRAM reads
follow at +0.813 ns, from ``u_rb_mem.u_bank0_m1`` into its capture flop; in
release 2.1 one such read, whose capture flop the placement had left in the
south band, was the worst path at +0.587 ns. The worst hold path is at the
fast corner, +0.069 ns. ``make port-slack`` on the views of this build gives
``edp_*`` +3.265 ns setup at slow and +0.172 ns hold at fast, and ``ppi_*``
+0.091 ns hold at fast.

The layout is ``doc/images/brg_vcore.png``; the congestion map of the last
global route (``runs/images/r28_congestion.png``) shows no gcell over
capacity.

``make port-slack`` ran on the same build after it, and the command of
``make bist-power`` beside it.
Not run: ``make ir-feed`` and ``make full-frame``.
