r25: the release 3.0 array in the flow
======================================

This run placed the SRAM array of the best r24 trial in the flow: an 80 um
column gap and 116 um channels, with ``macro_halo_y`` at 43.4 um so that each
channel keeps seven rows of cells in its middle. It was not adopted, because
no draw closed and the placed check failed on the tie cells, so the flow
keeps the array of release 2.1. The netlist is that of the RTL of
16bd5a1, synthesized as in r24 (27,019 instances, 490,438 um2 of cells). The
floorplan check passes at 52.8% start utilization with the outline, pins and
pin order unchanged. This run tried to clear the last tracks at the array's
east edge and to hold the ``lclk`` insertion delay on three placement draws
(``PLACE_SEED`` empty, 2 and 3). Neither closed, and detailed routing stops
in the trunk drawing.

Every trial ran ``make route ROUTE_STOP=global ROUTE_OVERFLOW_ALLOWED=1
THREADS=4`` from the same synthesis, two or three side by side. Overflow is
that of the first global route and of the last one before detailed routing,
counted by the router against the flow's 30% layer adjustment. Insertion and
setup are the flow's ``lclk`` figures after the clock tree stage, and setup
and hold again at the last global route (hold at the fast corner).

East edge
---------

The markers of the last global route on the adopted array (``b1``)::

   route: global route overflow 10 tracks (0 horizontal, 10 vertical) in 9 gcells, worst 2 at (1728.0, 468.0) um
   Vertical congestion  capacity:14 usage:16  1728.0 468.0 1735.2 475.2
   Vertical congestion  capacity:20 usage:21  1735.2 216.0 1742.4 223.2
   Vertical congestion  capacity:16 usage:17  1742.4 475.2 1749.6 482.4

They lie in the first gcell columns east of the array, at its corners and at
the channel mouths. The gcell column from x 1,728.0 to 1,735.2 um keeps 14 of
its 20 vertical tracks, because the east macros cover 1.55 um of it. The
columns that hold a TopMetal1 strap keep 16, since the via stacks from the
rails take Metal2 and Metal4 there. The nets through these gcells are mostly
the link settings (``u_link_cfg_xfer``) and the MSA fields (``u_raster.cur``)
on their way down the east band to the packer's last stage, and the
``lclk`` and ``scan_en`` trees. The router ends its rounds once every
overflowing edge still has physical tracks left, so a full route of ``b1``'s last placement with 200 rounds ends at
the same 25 tracks as with the default. Cells leaving the crowded gcells
(five more rounds with a full route each) gave 6 to 16 tracks.

The trials change one thing each against ``b`` (the 80 um gap and 116 um channels):

* ``e1``: the array moved 1.92 um west, so that its east edge lies on a
  gcell boundary and the column beside it keeps all its tracks.
* ``a``: both array edges on gcell boundaries, with a 77.5 um gap, centred.
* ``w``: as ``a``, one gcell (7.2 um) west, for a wider east band.
* ``e2``: the west edge on a gcell boundary with an 84.5 um gap.
* ``s``: a placement blockage of 40% density in a strip 40 um wide along the
  array's east edge.
* ``t``: each tie cell of the SRAMs' tied pins placed before global placement
  in the channel row nearest the pin edge, centred on its pins.
* ``b1``, ``a_1`` and ``a_2`` without the congestion rounds gave 7, 7 and 6
  tracks against 10, 4 and 3 with them.

==========  ====  ===========  ==========  =========  ===========  ===========  ==========
build       draw  first route  last route  insertion  setup after  setup at     hold at
                  tracks over  tracks      ns         tree, ns     last route   last route
==========  ====  ===========  ==========  =========  ===========  ===========  ==========
b1 (r25_1)  1     676          10          2.409      +0.579       -0.216       +0.050
b2          2     3            5           2.508      +0.422       -0.227       +0.007
b3          3     1,839        3,299       2.412      +0.600       -7.090       +0.011
e1_1        1     9            8           2.576      +0.630       -0.098       +0.023
e1_2        2     1            174         2.269      +0.476       -0.566       +0.047
a_1         1     2            4           2.171      +0.630       +0.019       +0.048
a_2         2     5            3           2.400      +0.513       -0.231       +0.050
a_3         3     2,271        1,806       2.168      +0.623       -1.313       +0.023
w_1         1     1            14          2.144      +0.429       -0.030       +0.037
w_2         2     3            1,049       2.353      +0.417       -0.189       +0.050
e2_1        1     1,131        11          2.179      +0.551       -1.049       +0.048
e2_2        2     688          735         3.163      +0.273       -0.118       -0.020
s_1         1     341          1,205       2.152      +0.576       -2.195       +0.052
s_2         2     2            1,286       2.168      +0.277       -1.124       +0.060
s_3         3     6            3,903       2.931      +0.006       -4.249       -0.085
t_1         1     2,219        2,069       2.593      +0.539       -0.916       +0.076
t_2         2     1,591        1,596       2.326      +0.611       -0.334       +0.048
t_3         3     2,367        2,580       2.167      +0.660       -0.669       +0.001
==========  ====  ===========  ==========  =========  ===========  ===========  ==========

No trial reaches zero on any draw. Where a draw goes well, 3 to 14 tracks
are left, one track a gcell at the array's corners and channel mouths; a
gcell column set free at one edge only moves the last tracks elsewhere.
Eleven of the eighteen draws end with 174 to 3,903 tracks instead, on every
array tried, ``b`` included (``b3``). That overflow is vertical and
lies in the column gap (x 880 to 1,030 um) between the channels and beside
the lower row, and in the lower channel next to it (half to all of the
gcells of each such draw). Its nets run from the capture
flops through the select and compare cells of the memory test to its
registers, which the north band holds. It grows with the repairs rather than
the first route: ``s_2`` has 2 tracks over at the first route and 481 gcell
edges over after the 329 buffers of the first slew and fanout repair. The
strip of ``s`` and the tie cells of ``t`` made every draw worse and were
dropped.

Tie cells
---------

The placed check fails on this array::

   tie cells: FAIL, 543 tie cells, fanout at most 8 (limit 8), farthest load 217.6 um
   (u_rb_mem.u_bank0_m0/B_DIN[24]), reach 60 um

With a 43.4 um halo the nearest row is 44 um from the pin edge, and a tie
cell shared over 20 um of the edge leaves little of the 60 um reach. Placed
in that row (``t``), the farthest load is 67.4 um and the check still fails.
The tie settings were left as they are.

Insertion delay
---------------

``lclk`` stays within 2.7 ns on every draw without the gap overflow (2.144 to
2.576 ns, 124 ps of margin on the worst), and on the draws with it ranges
from 2.152 to 3.163 ns, over the bound on two (2.931 and 3.163 ns). On ``e2_2`` the path to ``u_rb_read.b_addr_q[20]`` goes from
the port at the east edge to the lower channel (1,106, 420 um), up to the
upper channel (1,124, 824 um) and back east (1,489, 835 um). From there the
tree hangs ``clkbuf_4_2_0_lclk``, which the flow had moved to its single load
in the north band (526, 1,070 um), on a 1,200 um wire of 0.53 ns, and the
branch then runs south-west to the register (191, 412 um). The 2.748 ns of
r24's draw 2 has the same cause: ``clkbuf_leaf_4_lclk`` was hung on
``clknet_leaf_1_lclk`` across the upper row, on a 1,050 um wire of 0.495 ns.
Buffering the long clock wires after these moves (``repair_clock_nets``)
changed nothing at its default of 1,484 um (3.159 ns) and took ``lclk`` to
5.367 ns at 300 um, so it was not kept.

Detailed routing
----------------

Draw 1 of this array (``r25_1``, 10 tracks over, run with
``ROUTE_OVERFLOW_ALLOWED=1 THREADS=8``) went through detailed routing in 38
s, and the trunk taper repair then stopped::

   trunk tapers: round 2, 16 nets
   route: 6 trunk ends drawn in full
   error: no room for the trunk ends of clock_sram_net_11, clock_sram_net_13

Each SRAM's ``B_CLK`` leaf net now also reaches ``B_BIST_CLK`` (1.5 um from
``B_CLK``) and ``A_BIST_CLK`` (28 um away, 1.5 um from ``A_CLK``). The flow
draws the trunk end into one of the three pins, the router tapers the other
two, and after the first taper round the keep-outs leave no room for the ends
of two nets. A trial that drew a trunk from the leaf buffer to each of the
three pins still left Metal4 tapers by the pins of seven of the eight
``lclk`` leaf nets of the SRAMs (``clock_sram_net_1`` to ``_15``) and stopped
in the same way on ``clock_sram_net_11``, so it was not kept.

What is open
------------

No draw reaches zero overflow before detailed routing (draws 1 to 3 of the
array ``b``: 10, 5 and 3,299 tracks), and the overflow in the column gap
comes from the compare of the memory test, not from the array's edges.
The placed check fails on the SRAM tie cells. The ``lclk`` insertion delay
keeps 124 ps of margin on the worst draw where the gap holds, and passes its
bound on two of the draws where it overflows. Not run: the trunk drawing of leaf nets with three SRAM pins,
the final stage, GDS, the sign-off groups (``slack``, ``electrical``,
``clocks`` and the rest), the clock report on extracted parasitics, the trunk
check, scan shift and gate equivalence of the release 3.0 netlist.
