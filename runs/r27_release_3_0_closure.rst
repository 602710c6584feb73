r27: release 3.0 layout closure
===============================

This run took the release 3.0 netlist from the overflowing global routes of
r24 to r26 to a routed layout. The memory test's compare was rebuilt so that
few of its nets leave the SRAM array, the array of r25 (80 um column gap, 116
um channels, 43.4 um pin-edge halos) was adopted, and the tie cells, the
packer's region, the trunk ends and the router's margins were mended on it.
Every trial ran ``make route ROUTE_STOP=global ROUTE_OVERFLOW_ALLOWED=1`` at
3 or 4 threads from its own synthesis, on placement draws 1 to 3
(``PLACE_SEED`` empty, 2 and 3). Overflow is that of the last global route
before detailed routing, setup the worst ``lclk`` slack at the slow corner
on that route's parasitics, insertion the flow's ``lclk`` figure after the
clock tree.

Compare of the memory test
--------------------------

Run r26 records the pick of the first failing word in a tree (81d78a0) as
reverted, but the merge that was to revert it (ddbaba0) took the tree from
both of its parents, so the RTL of r25 and r26 still held it. The compare is
now built by channel (db59983): each channel keeps the first failing word of
its own four macros in 32 registers placed with its capture flops, and only
the eight mismatch flags and the two channel words leave the array. The
result takes its bits from the channel of the first failing macro. On the
release 2.1 array this was not enough: all three draws stopped at the first
global route (GRT-0232), with 219 nets against 174 usable tracks at the
worst cut of the 60 um column gap. On the array of r25 the same RTL left 6,
4 and 15 tracks, against 10, 5 and 3,299 with the tree, and no draw
overflowed the column gap again. The guide counts of draw 1 give 198 nets
against 231 usable tracks at the worst cut of the gap and 77% of the
channels' tracks, at the 30% margin of that route.

The new paths then led the timing at global route. From the tag register
through the expected pattern to the 256 compares and the channel words, draw
2 read -0.564 ns, and the mismatch flags crossed the array into the results
in the same clock. The expected pattern is now registered with the tag, the
flags are registered before they leave the channel, and the results follow
one clock later (1116bce). A shared pattern register still drove both
channels (-0.318 ns on draw 1 with the layout changes below), so each
channel has its own copy of the pattern and read strobe (ef6d64c). The BIST
enables still last 5,134 clocks.

``make mbist-faults`` gained rows in both channels and rows with two macros
that fail in the same read, within a channel and across both, where the
test must report the lower macro and its bits. The faulty model plants
classes in any macros (``+sram_plant``). Its 15 rows and the fault-free run
pass on the RTL of ef6d64c, as do the sign-off ``bench`` (17 of 17) and
``mutants`` (2 of 2, 846 s at three threads).

Array, tie cells and the packer's region
----------------------------------------

The r25 array left one- and two-track overflows at the array's corners and
channel mouths in the east band, and the placed check failed on the tie
cells. Three changes came in (4b21ff9):

* The SRAM tie cells keep their places by their pins through every
  legalization. Freed after global placement, the legalizer had moved some
  up to 18 um along crowded rows, 69.4 um from a pin. Shared over 10 um of
  edge instead of 20, every load came within reach (56.4 um), but the 688
  tie cells of the floorplan took the start utilization to 53.03%, over the
  specification's 53%. The pin-edge halos are therefore one row narrower
  (39.62 um) and the ties share over 20 um again (ac3e6db): 464 SRAM tie
  cells at the floorplan, 52.96% start utilization, and the placed check
  passes with the farthest load 58.6 um from its tie cell.
* The packer's last stage, held below the east band since release 2.0, also
  reaches 80 um up the east band beside the array. The array of r25 ends 56
  um lower than that of release 2.1, and the nets from that stage to the lane
  encoders overflowed the gcells above its region (15 tracks on draw 3, 3
  with the region raised).
* Moving the array so that its east edge meets a gcell boundary gave that
  gcell column all its tracks, and the router filled them (11 tracks on draw
  1), so the array stays centred.

Global routing margins
----------------------

With these changes the three draws left 8, 13 and 12 tracks, every marker a
gcell with free physical tracks beside the array's east and west edges. The
flow kept 30% of every layer in hand for detailed routing. Metal4 and Metal5
hold no cell pins, so 15% of them is now kept there (330e0d0), as the kit's
flow notes suggest for layers above Metal3. The draws then left 1, 0 and 1
tracks. A full route that still leaves a gcell over capacity now has the
cells leave it before the next full route, up to the three congestion
rounds.

=====  ==============================  ===========  =========  =========
draw   flow                            tracks over  setup ns   insertion
=====  ==============================  ===========  =========  =========
1      r25 array, tree pick (r25)      10           -0.216     2.409
2                                      5            -0.227     2.508
3                                      3,299        -7.090     2.412
1      channel words, 30% margin       8            -0.067     2.277
2                                      13           +0.026     2.384
3                                      12           +0.271     2.542
1      15% on Metal4 and Metal5        1            +0.442     2.277
2                                      0            +0.195     2.384
3                                      1            +0.277     2.542
1      and rounds after full routes    0            +0.442     2.277
2      (330e0d0, adopted)              0            +0.195     2.384
3                                      7            +0.294     2.542
=====  ==============================  ===========  =========  =========

With the narrower halos of ac3e6db the placement draws differ again. The
rounds after full routes now keep cells out of the gcells around a crowded
one as well, since the routes through it need the Metal2 that its
neighbours' pins take. Draw 1 went from 4 gcells to 1, 3 and then 0 in its
rounds; draws 2 and 3 needed none.

=====  ==============================  ===========  =========  =========
draw   flow of ac3e6db (adopted)       tracks over  setup ns   insertion
=====  ==============================  ===========  =========  =========
1      halos 39.62 um, ties over 20    0            +0.262     2.246
2      um, wider rounds                0            +0.666     2.462
3                                      0            +0.245     3.283
=====  ==============================  ===========  =========  =========

All three draws end with zero overflow before detailed routing. Draw 3
takes ``lclk`` to 3.283 ns at the clock tree stage, over the 2.7 ns bound,
as two draws of r25 did, and is listed as open; draw 1 is the adopted
layout.

Sign-off of a trial layout
--------------------------

Draw 1 of the 30% margin (8 tracks over, run on with
``ROUTE_OVERFLOW_ALLOWED=1``) was routed to GDS with its views and put
through the whole sign-off run on the RTL of ef6d64c, to find what else the
release 3.0 netlist would fail. Every check passed but ``crossings``, which
failed the two pointer synchronizers::

   fail synchroniser/u_rb_write.wr_ptr_gray: ... logic between stage 1 (u_rb_read.u_wr_sync.stage[0]) and u_rb_read.u_wr_sync.stage[10] takes u_mbist.hold_seen, u_mbist.state[0], u_mbist.state[1] and 1 more (a clear or an enable goes under gated_by)
   fail synchroniser/u_rb_read.rel_gray: ... takes u_rb_write.held (a clear or an enable goes under gated_by)

The memory test empties the buffer on both sides after a test, so the link
side's clear (``hold_seen`` in the fall and release states) and the DSI
side's hold clear these synchronizers, each in its own clock. Both are now
named among the synchronizers' gates in ``signoff/brg_vcore.common.toml``
(07846af), and ``crossings`` passed 17 of 17 on the same layout. The same
layout gave the first figures of the memory test's power over its run in
``wuxga2``: 32.5 mW and 1.55 mV (04c80be).

Trunk ends of the SRAM leaf nets
--------------------------------

In release 3.0 the leaf net of each SRAM's ``B_CLK`` also carries
``B_BIST_CLK`` (1.53 um from ``B_CLK``) and ``A_BIST_CLK`` (27.85 um away,
1.53 um from ``A_CLK``, which has a trunk net of its own). The flow drew the
trunk into one pin of such a net, the router tapered the other two, and the
taper repair ran out of room to draw them again (r25). Since 5b25a0c every
pin of the net is drawn in one wire, and these nets are drawn before the
others. The trunk goes into ``B_CLK`` as before. ``B_BIST_CLK`` is joined to
that end below Metal4 by its Metal2 stub and a Metal3 piece of at most the
pin access (2 um), or by its via alone where the ``B_CLK`` stub already
passes over it. ``A_BIST_CLK`` gets its own via stack and a double-width
Metal4 and Metal5 way to the trunk. The via to Metal3 of every SRAM clock
pin is kept free of other nets, and a drawn piece on Metal4 or Metal5 keeps
other trunks a trunk spacing from its edge (51efc43). Without that, the
``A_BIST_CLK`` stack of ``clock_sram_net_1`` came 0.225 um from the Metal4
of the ``A_CLK`` end beside it, and the router rerouted both nets until the
taper repair drew them again. With the BIST pins taken off the leaf nets,
the wires drawn on the trial database below are the same as those of b7a6861
on all 19 nets, which is how release 2.1 connects these nets. A release 2.1
database was not routed again.

The trunk report (ba1bd14) now judges a run between vias whole, as the taper
repair does, rather than each segment alone. It follows a path through its
vias and counts a tapered run on Metal4 or Metal5 as a stray. It lists every
way into a pin that it accepts, net by net, and stops on a via that it can't
follow. ``tests/cases/clock_trunks_variants.py`` runs it on a small DEF with
a three-pin SRAM leaf net and on five faulty copies, which all fail as they
should. The report of b7a6861 passed four of those five copies (a join in
two pieces, a tapered jog, a run after a via and an unknown via).

Both flows ran on trial ``a60_1``, the release 3.0 netlist on the release
2.1 array, from its clock tree stage, with ``make route
ROUTE_OVERFLOW_ALLOWED=1 ROUTE_CONGESTION_ROUNDS=0 THREADS=4`` and then
``make final``. Its first global route stops with GRT-0232 unless
congestion is allowed (aa0ae3d). With the three congestion rounds the
overflow grew to 34,952 tracks, and the rounds moved seven of the sixteen
SRAM leaf buffers to the far side of their macros, where neither flow can
draw a trunk. The "before" run used the trunk scripts of b7a6861 with the
routing script of aa0ae3d. Both runs route with 7,451 tracks of overflow.

==========================  =============================  =============================
                            before (b7a6861)               after (51efc43)
==========================  =============================  =============================
ends drawn before routing   19 nets                        19 nets
taper repair, round 1       51 nets, 8 SRAM leaf nets      43 nets, none on an SRAM
taper repair, round 2       11 nets, 6 SRAM leaf nets      10 nets, none on an SRAM
end of the repair           stops in round 2               round 4, 0 nets
detailed-route DRC          0 after each route             0 after each route
``make route``              3 min 13 s to the stop         3 min 29 s
trunk report                not reached                    PASS
==========================  =============================  =============================

Before::

   trunk tapers: round 2, 11 nets
   route: 5 trunk ends drawn in full
   error: no room for the trunk ends of clock_sram_net_15

After, from the routing log and the trunk report of the final stage::

   route: clock_sram_net_1 to u_rb_mem.u_bank0_m0: B_CLK trunk; B_BIST_CLK joined, 0.93 um on Metal3; A_BIST_CLK own stack, 26.3 um on Metal4 and Metal5
   route: clock_sram_net_7 to u_rb_mem.u_bank0_m3: B_CLK trunk; B_BIST_CLK joined, 0.00 um on Metal3; A_BIST_CLK own stack, 11.1 um on Metal4 and Metal5
   trunk tapers: round 4, 0 nets
   clock trunks: 465 nets, 102164 um of wire, 99.5 % on Metal4 and Metal5
     ways into pins off the trunk layers: 479 um in runs of 2.0 um or less
     ways into pins, clock_sram_net_1: Metal2 1.43, Metal3 0.60, Metal3 1.20, Metal2 0.60, Metal2 1.43, Metal3 0.93, Metal2 1.43, Metal3 1.80 um
   clock trunks: PASS

The first detailed route took 81 s and ended with 0 violations (14,205 after
its first pass), as did the three of the repair. The router left 52 to 65
violations among cells and supplies uncounted (DRT-9916). After it, every
one of the 16 SRAM leaf nets held exactly the shapes drawn for it, none lost
and none added (a separate run of the drawing and the first detailed route
on the same database). The trunk check of the routed block (``trunks:
PASS``) also passes on this layout. Not checked: timing, insertion delay,
GDS and the sign-off groups of this trial, whose overflow rules it out as a
layout of the release.
