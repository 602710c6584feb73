r30: release 3.2, two RTL faults mended and one make signoff
=============================================================

Release 3.2 is release 3.1 with two faults of the RTL mended in one change
(commit 1b56ffb), a new layout of the changed netlist and one sign-off run.
Each fault was found by driving the block's ports of commit 06605c5 against
*Interface of brg_vcore*. A clean clone of commit 7b6aa87 ran ``make signoff
THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_RECORD=--record`` once. It ended in
**SIGNOFF PASS** (30 checks passed, ``frozen``, ``rebuilt``, ``levels`` and
``record`` not applicable) after 67 minutes, with the project's checks
beside the sign-off run. The
same command had run twice before on earlier commits of this change, as
below.

Faults and mends
----------------

BS in place of a VB-ID. An apply of pattern 3 that loads at the BS ending the
last active line switched the raster to the idle cadence in the next link
clock. The cadence's count stands at 0 while video runs, so its first BS
started at once, in the clock where that BS's VB-ID, Mvid and Maud were due,
and the MSA followed a clock late. The mend of release 3.1 had given such a
wait only to the held line's BS. No source of a BS now starts while the tail
of the BS before it (VB-ID, Mvid, Maud and any MSA) runs. The idle cadence
holds its count at 0 until the tail ends, and a line's BS waits for any tail.
The vertical blanking BS keeps VB-ID 0x01 and its MSA, which carries the new
setting, and the first idle BS follows one link clock after the MSA's SE.

Video lost after a lost VSS. A discarded record was popped without moving the
read address, so the release pointer stood still while the raster held. A
frame whose VSS is lost keeps the parity of the frame before and is discarded
whole in the hold. When it was larger than the buffer, the buffer filled,
line ``V_START`` of the next frame got no bytes and the hold never ended. At
a discard the line address now takes the discarded record's address and,
until the next use, follows the record at the head of the queue, and the read
address follows the line address. Every word ahead of the first record still
queued is released, so the lock can also be met when the last discarded line
and ``WATERMARK`` together exceed the 512 words of the buffer. This covers
the discards before the first lock, in the hold and in active video.

The first form of the read side mend kept the discarded record's address in
a register of its own and moved the read address only within the written
words. Its netlist started at 53.05% utilization (499,882 um2 of cells, with
498,575 um2 the most that 53% allows), and the floorplan check stopped the
first clean ``make signoff``. The adopted form adds one flop and reuses the
line address path. Its netlist starts at 52.90% (496,229 um2), 0.10 points
below release 3.1. Where synthesis found the 2,300 um2 against release 3.1
was not traced.

Tests
-----

The eDP monitor now fails a BS, SR or BE sequence that stands where the
VB-ID, Mvid or Maud of the BS before it is due. The ``one_lane`` run applies
pattern 3 during the active lines after its loads on one, two and four lanes,
and requires the VB-ID and MSA of that BS whole before the first idle BS and
two more idle BSes 2048 link clocks apart. On the mended RTL it prints::

   idle load on 1 lanes: VB-ID 01 after the BS that ends the last active line, its MSA ends 13 link clocks after that BS, the first idle BS comes 1 link clocks after the MSA's last SE, then idle BSes 2048 and 2048 link clocks apart
   idle load on 2 lanes: ... its MSA ends 7 link clocks after that BS, the first idle BS comes 1 link clocks after ...
   idle load on 4 lanes: ... its MSA ends 4 link clocks after that BS, the first idle BS comes 1 link clocks after ...

The new ``discard`` run follows ``window`` in one simulation. On two lanes
with 1393-pixel lines, ``V_START`` 1, ``V_ACTIVE`` 7, ``V_TOTAL`` 10 and
``WATERMARK`` 970, the host sends nine frames of 11 lines with two header
bits of frame 3's VSS inverted. Then, after a DSI reset, four lanes with
1920-pixel lines, ``V_START`` 2 and ``WATERMARK`` 3200 get a 360-word pixel
packet on back porch line 1 of each of three frames. ``make idle-faults`` and
``make skip-faults`` run the two runs on patches that restore the lines of
06605c5, and ``skip_faults`` also holds a read side that moves only to each
discarded record's own address::

   BENCH CHECK FAILED run=one_lane link: lane 0: BS sequence where the VB-ID of the BS before it is due
   BENCH CHECK FAILED run=one_lane: idle pattern on 1 lanes: first idle BS in link clock 84957, before the VB-ID or MSA of the BS in clock 84956
   BENCH CHECK FAILED run=discard: lost VSS: 2 frames with 14 exact rows on the link, expected 8 with 56
   BENCH CHECK FAILED run=discard: OVERFLOW reads 48, expected 0 to 0
   BENCH CHECK FAILED run=discard: back porch pixels: 0 frames with 0 exact rows on the link, expected 3 with 6
   bs_before_vbid: caught
   drop_keeps_words: caught
   discarded_address_only: caught

The last patch passes the lost VSS case and fails only the back porch case,
so that case is what shows the head of the queue being followed. The mended
RTL shows frames 1, 2 and 4 to 9 exact with ``ECC_DOUBLE`` 1, and the three
back porch frames exact, with no overflow. The bench holds at most 12 runs,
so ``discard`` shares a simulation with ``window``. In the sign-off
``bench`` check of the bench's own commit the twelve runs took 18.0 s.

Layout
------

The three placement draws of the changed netlist all ended global routing
with 0 tracks over and routed with no violation. Draw 2 stays the default:

====  ========  ==================  =================  ================
draw  overflow  ``lclk``, final     flow setup (slow)  flow hold (fast)
====  ========  ==================  =================  ================
1     0         2.293 ns            +0.464 ns          +0.149 ns
2     0         2.278 ns            +0.578 ns          +0.150 ns
3     0         2.206 ns            +0.558 ns          +0.150 ns
====  ========  ==================  =================  ================

A trial sign-off of draw 2's timing gave +0.587 ns setup at the slow corner,
an SRAM read (``u_bank0_m2`` into its capture flop), and +0.106 ns hold at
the fast corner. On the netlist of the first read side form, draw 1 had given
+0.575 / +0.070 ns and draw 2 +0.452 / +0.093 ns in the same trial.

Sign-off
--------

The first clean ``make signoff`` (commit f243bad, the first form of the
read side mend) stopped at the floorplan check on the start utilization of
53.05%, as above.

The second, of commit c7d959a, ended in **SIGNOFF PASS** after 73 minutes,
30 checks passed. Its ``mutants`` check passed with 29 of 30 and 19 of 20
caught and two survivors::

   31,all,survived,,"rtl/rb_read.sv:223: '!done_q' stuck at 1, in the logic of u_rb_read.column_read"
   107,control,survived,,"rtl/raster.sv:358: 'idle_on && (idle_cnt != 11'd2047) && ((idle_cnt != '0) || idle_bs)' stuck at 1, in the logic of u_raster.idle_cnt"

The second mutant lets the idle cadence's counter run free while video is
sent, so the first idle BS after a load of pattern 3 comes anywhere in the
2048-clock cadence (84 to 1,830 link clocks after the MSA's SE in the three
loads of ``one_lane``). The run had printed that clock but required only
that the BS not come before the MSA. It now requires the first idle BS in
the link clock after the MSA's SE, with VB-ID 0x01 and a whole MSA on the BS
before it, and ``tests/cases/idle_faults/count_free_running.patch`` keeps the
mutant as a faulty design of ``make idle-faults``::

   BENCH CHECK FAILED run=one_lane: idle pattern on 1 lanes: first idle BS in link clock 86029, expected 84970, the clock after the MSA's last SE

The first mutant cannot change an output. ``rb_read`` sets its ready flags
only together with ``done_q`` in each branch of the read register (at a line
start, a word step, the other clocks and the clear), and a ready flag is
never set while ``done_q`` is, so no column is offered and ``read_columns``
is 0 whenever ``done_q`` is set. The discard branch keeps both. This is an
argument from the RTL; the sign-off's own proof did not settle the mutant.

The third run, of commit 7b6aa87, is the release:

All 30 checks passed again. ``mutants`` caught 29 of 30 and 20 of 20, the
``rb_read`` mutant above the one survivor, and ``faults`` passed all nine in
2,543 s. The twelve bench runs took 21.9 s of simulation together on the
shared machine (``rtl_simulation_s``, against the bound of 40 s). Every
project check passed. The bounded proof of ``tu_pack`` at 24 bytes stopped
undecided at 1,201 s, where the run of c7d959a had proved it in 1,079 s on
the same RTL, and ``loop_keep`` stayed undecided as before. ``bash .ci/run``
passed in 415 s in a clean clone of 7b6aa87, beside the sign-off run.

The second and third runs built the same layout: their final DEFs, and that
of a layout from the working tree, have one checksum. ``make port-slack``, ``make bist-power`` and ``make ir-feed`` ran
on the build of the c7d959a run.

==================================  ===============  ===============
figure                              release 3.1      release 3.2
==================================  ===============  ===============
setup, func, slow                   +0.887 ns        +0.587 ns
hold, func, fast                    +0.053 ns        +0.106 ns
``lclk`` insertion, flops           2.332 ns         2.278 ns
``lclk`` insertion, ``B_CLK``       1.844 ns         2.043 ns
``edp_*`` setup, slow               +2.946 ns        +3.085 ns
``ppi_*`` hold, fast                +0.175 ns        +0.172 ns
IR drop, VDD / VSS                  1.64 / 1.31 mV   1.46 / 1.15 mV
power, workload                     28.0 mW          28.1 mW
power over the memory test          32.3 mW          32.6 mW
synthesized cells                   27,214           27,047
start utilization                   52.998%          52.90%
coverage, lines / branches          97.2 / 95.5%     97.2 / 95.6%
==================================  ===============  ===============

The worst setup path of release 3.2 is an SRAM read, ``u_bank0_m2``
``B_DOUT[1]`` into its capture flop. The capture flop's clock passes the
column's clock gate and arrives about 0.4 ns before the SRAM's ``B_CLK``
with the derates, which the tree of this placement did not balance.


Not checked
-----------

A load of pattern 3 while the hold's MSA runs was not reached from the ports:
two APPLY writes in the hold loaded 43 link clocks apart, and a one-lane MSA
lasts 13. A load in the clock of the held line's BS, when only its VB-ID is
owed, was not aimed at. The monitor does not check that every BS, SR or BE
sequence starts at the first symbol of a link clock, since no faulty input
was found that it fails on.
