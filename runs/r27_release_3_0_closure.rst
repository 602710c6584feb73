r27: release 3.0 layout closure
===============================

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
