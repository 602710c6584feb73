r21: clock-pin slew at the typical corner
=========================================

The sign-off run of release 2.0 (r19) gave a worst clock-pin slew of 100.9
ps at the typical corner, against 52.7 ps in release 1.0 and a limit of 150
ps. Every build below ran ``make final THREADS=4`` from synthesis, and the
build of dd717da gave the same DEF as the clean build of r19. Slews are from
the sign-off command's ``clocks`` check where the table says sign-off, and
otherwise from ``scripts/clock_report.tcl`` on the flow's extraction.

Cause
-----

The rise comes from one leaf net. Only two of the 5,724 register clock pins
of release 2.0 are over 55.6 ps, both on ``clknet_leaf_9__00816_`` of the
rate buffer's write data clock gate (``u_rb_write.u_din_icg``,
``dsi_byteclk``)::

   100.9 ps  u_rb_write.a_addr[1]$_DFF_PP0_/CLK
    96.5 ps  u_rb_write.a_din[77]$_DFF_PP0_/CLK
    55.6 ps  u_rec_fifo.entry[89]$_DFFE_PP_/CLK

Its ``sg13g2_buf_4`` leaf buffer stands in the lower bank's channel at
(452, 460) um beside ``a_din[77]``. The tree builder gave it
``a_addr[1]`` as well, which stands in the south band at (392, 246) um,
across the row of ``u_rb_mem.u_bank1_m2``, while the other eight address
registers hang on two leaves of their own in the south band. The net was
routed 596 um for a half perimeter of 281 um: 374 um on Metal3 along the
channel and the south band, and 208 um on Metal4 round the west end of the
row, at single width because it is a leaf net. Neither register is a clock
gate or a trunk end, and neither was resized by the setup repair after the
clock tree (both are ``sg13g2_sdfrbpq_1``) or moved by more than 2 um after
legalization. Global placement had put ``a_din[77]`` over the upper SRAM of
that column (``u_rb_mem.u_bank0_m2``, at y 593 um), and legalization moved it
136 um down into the lower bank's channel, away from the other write data
registers.

The flow already moves a tree buffer or clock gate that lies across a macro
row from its driver (r09), but it never moved a register, and it looked only
at the ungated trees. With the release 1.0 flow (build ``base`` of r17, 54.9
ps in the flow) the registers of this clock gate stood in the west band and
the north band, and no leaf crossed a row. The release 2.0 placement, with
the packer's last stage held in its region (r17), put the address registers
in the south band and most of the write data registers in the upper bank's
channel and the north band. Two trials, each with one change, separate the
causes. Without the 0.6 ns setup margin after the tree, the slew stays at
103.0 ps on ``a_addr[1]``. Without the region (the change below was in place
there, but it moved no register) the worst pin is 55.2 ps
(``u_rb_write.line[3]``). The cause is therefore the placement together with
the gap in the tree repair, and neither a tree setting nor the setup repair.

Fix
---

After the tree is built and before the setup repair, ``flow/cts.tcl`` now
checks every register on every leaf. A register whose leaf buffer lies
across a macro row changes over to the leaf of the same clock port or clock
gate that it reaches by the shortest way round the macros and that has
fewer than 8 loads, if that saves at least 100 um, the limit that the
buffers already use. The way search is the one of the buffers, now in one
procedure for both. On the release 2.0 netlist it moves one register::

   clock tree: u_rb_write.a_addr\[1\]$_DFF_PP0_ from clknet_leaf_9__00816_ to clknet_leaf_8__00816_, 560 um round the macros down to 10 um
   clock tree: 1 registers moved to a leaf on their side of the macros

The leaf net of ``a_din[77]`` is now 15 um long, and that of the address
registers 46 um with five loads. The worst clock-pin slew falls to 55.6 ps at
sign-off, on the ``u_rec_fifo`` leaf that was third before.

=============================================  =============  =============
figure                                         dd717da        this change
=============================================  =============  =============
clock-pin slew, typical (sign-off)             100.9 ps       55.6 ps
clock-pin slew, typical (flow)                 98.6 ps        57.2 ps
``a_addr[1]`` / ``a_din[77]`` (sign-off, ps)   100.9 / 96.5   38.7 / 25.1
``lclk`` insertion, max (flow)                 1.970 ns       1.977 ns
``dsi_byteclk`` insertion, max (flow)          1.520 ns       1.497 ns
setup WNS, slow (sign-off)                     +0.831 ns      +0.745 ns
hold WNS, fast (sign-off)                      +0.058 ns      +0.053 ns
setup / hold WNS (flow, final stage)           +0.674 /       +0.546 /
                                               +0.063 ns      +0.062 ns
gcells over capacity before detailed routing   0              4
router DRC                                     0              0
=============================================  =============  =============

The sign-off figures of this change come from ``signoff run --only clocks``
and ``--only slack,electrical`` (both PASS) on its build. Those of dd717da
are r19's.

Open points
-----------

The last global route of this change leaves 4 gcells over capacity by one
track in the east column gap beside the lower east SRAM, the edge that r17
cleared. Every change tried here broke the zero overflow of release 2.0:
without the setup margin 27 gcells, without the region 14, and with the
registers moved at the end of the stage instead, after the repairs, 37
(setup +0.686 ns, hold +0.072 ns in the flow). The routing stage's cell
moves are the lever, and they must be judged again on the next netlist. The
setup and hold figures move by the same chance, within 0.13 ns. A full
sign-off of this change was not run, and the gated trees' buffers that lie
across a row from their driver (the two address leaves of this clock gate,
for instance) are still not moved, because their own leaves keep the edge.
