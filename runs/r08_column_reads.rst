r08: column reads and a staging window of STAGE_BYTES
=====================================================

Review finding R2 left the RTL with a 28-byte staging window for
``STAGE_BYTES`` 24 to 27, because a window refilled with whole 16-byte words
cannot take a word after a unit that ends with 3 data symbols per lane
(*Microarchitecture of brg_vcore*, "Staging window"). The rate buffer is now
read in 4-byte columns: each macro of a bank has its own read address, the
packer reads as many columns a clock as the window has room for, and the
window is ``STAGE_BYTES`` bytes. The read latency stays at 7 link clocks from
the read address to ``edp_sym_lN``.

The first bench run of the change at 24 failed every row at byte 32, because
the column enables took the distance from the read column in three bits
instead of two, so a read that wrapped into the next word skipped its low
columns. After that fix only the last 4 bytes of each ``fill`` row were wrong,
with one underflow per row::

   BENCH CHECK FAILED t=45512348 run=fill link: host frame 0 row 0 (image): 4 bytes differ, first at byte 5756: got 00 expected c9

At the end of a line only the columns up to the end of its last word are
ready, and the reserve for the next two clocks counted bytes beyond the line,
so the packer passed the last column as zeros. The reserve is now waived when
the ready columns end the line (``ready_end``).

``tests/regress/run_stage_bytes.sh`` after the fixes:

===========  ========  ==========  =========================  ==========================  ==========  =================
STAGE_BYTES  fill      workload    dsi_bytes_per_clk_x100     link_symbols_per_clk_x100   underflows  wuxga2_underflows
===========  ========  ==========  =========================  ==========================  ==========  =================
24           pass      pass        800                        1600                        0           0
48           pass      pass        800                        1600                        0           0
===========  ========  ==========  =========================  ==========================  ==========  =================

Before the change the run at 24 built a 28-byte window. The whole-word RTL
with its window set to 24 bytes, run once for comparison, fails both
four-lane runs with underflows, which shows that the regression sees the
case::

   BENCH CHECK FAILED t=45512348 run=fill link: host frame 0 row 0 (image): 348 bytes differ, first at byte 768: got 00 expected 35
   BENCH CHECK FAILED t=348825100 run=workload: UNDERFLOW reads 16

=========  ===========================  =======
run at 24  whole words, 24-byte window  columns
=========  ===========================  =======
fill       fail, 6 underflows           pass
workload   fail, 16 underflows          pass
wuxga2     pass                         pass
=========  ===========================  =======

The sign-off bench at 48 (``signoff run --only
lock,design,bench,mutants,coverage``, run ``sig_bench48``) passed every group:
bench 16 of 16 items with the figures above, coverage 3 of 3 and mutants 2 of
2. Two of the five surviving mutants are in the new logic::

   survivor 1 (all): rtl/tu_pack.sv:342: u_tu_pack.move_l3[7] stuck at 1 in 'p < int'(move_l3.level)', in the logic of u_tu_pack.mask_d
   survivor 90 (control): rtl/rb_read.sv:120: bit 0 of a constant inverted in 'ahead_hold[8:0] >= 9'd1', in the logic of u_rb_read.avail

The first widens the window mask by 4 bytes where the stale window bytes
often equal the arriving ones. The second offers the next word one clock
before it is written, which the bench runs do not reach, because the write
stays more than one word ahead of the read. Neither has a directed test yet.

Synthesis at 48 (``make synth``), against r01:

=========================  =========  =========
figure                     before     after
=========================  =========  =========
instances                  26,864     27,990
registers                  5,518      5,566
cell area                  471,136    482,407
clock gates                51         57
=========================  =========  =========

The added registers are the three further column addresses and enables, the
column bank bits, the read column and the first column of each read. The gate
count grows mostly in the packer's take decision and the rotator, whose amount
now depends on the first read column. The synthesis estimate of the take
decision (``u_tu_pack.level``, from ``tu_clk``) is -0.54 ns by ideal clocks
before repair, against +0.17 ns before. Other paths had -0.8 to -1.7 ns in the
same estimate and closed in the layout, but this one is new and must be
watched in the next layout.

The equivalence check (``make equivalence``) of this synthesis against the
RTL gives::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

The layout has not been rebuilt on this RTL.

Line end below 28 bytes
-----------------------

The ``window`` run added later sends 106-pixel rows on four lanes, whose last
pixel group ends 4 bytes past the last word of the line. At ``STAGE_BYTES``
24 to 27 every such row lost bytes 316 and 317 and counted an underflow
(review case R2a)::

   BENCH CHECK FAILED ... host frame 4 row 0 (image): 2 bytes differ, first at byte 316: got 00 expected 0b
   BENCH CHECK FAILED ... UNDERFLOW went from 4 to 12 in the exact rows

The clock that reads the last column of word 19 already needs bytes 320 and
321, which no word holds, so its 20 bytes in view fell short of 22 and the
column was passed as zeros. Below 28 bytes that clock now reads the column
and takes the rest of its room as zero columns, which L3 clears
(``LINE_END_PAD`` in ``tu_pack``), so the padding still goes out as the zero
pixels that the bench checks. From 28 bytes the logic is not built.
Synthesis at 48 gives a netlist identical byte for byte to the one before
(28,197 instances, 5,570 registers), and the equivalence check of the new
RTL against that netlist gives::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

With the logic built at every window size, the same check at 48 gave no
answer within its 600 s budget (exit 2, no relation found between the
registers), which is why the logic is kept out of the 48-byte build.

``window`` run of ``tests/regress/run_stage_bytes.sh``:

===========  ==========================================  =========================
STAGE_BYTES  before                                      after
===========  ==========================================  =========================
24           fail, ``UNDERFLOW`` 12                      pass, 12 of 12 rows exact
25           fail, 4 of 12 rows exact, ``UNDERFLOW`` 12  pass, 12 of 12 rows exact
26           fail, 4 of 12 rows exact, ``UNDERFLOW`` 12  pass, 12 of 12 rows exact
27           fail in the ``line_end`` rows               pass, 12 of 12 rows exact
===========  ==========================================  =========================

The runs at 25 and 26 before the fix were made on a copy of the previous RTL,
and the entries at 24 and 27 are those recorded with review case R2a. After the
fix ``UNDERFLOW`` reads 4 at the end of the run at every size, all from the
chase rows. ``fill``, ``workload`` and ``wuxga2`` also pass at 24 to 27 and
at 48 with the figures of the first table, and the ``window`` run passes at
48. The sign-off bench at 48 (``signoff run --only lock,design,bench``, run
``sig_bench``) passed 17 of 17 items. Mutants and coverage were not run on
this change. The model's ``test_window_line_ends`` and
``test_window_line_end_case`` pass.
