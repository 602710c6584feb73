r24: first layout of the release 3.0 netlist
============================================

Release 3.0 adds the memory self-test, whose unit drives one shared set of
BIST inputs to all eight SRAMs and compares the 256 capture flops of
``rb_read`` with the expected word. This run takes that netlist through the
flow of release 2.1 to the first global route, with the changes below, and
sizes the SRAM array's column gap and channels from the router's guides.
Every build ran ``make route ROUTE_STOP=global ROUTE_OVERFLOW_ALLOWED=1
THREADS=4``, two side by side. The release 2.1 build (``base``) ran the flow
of b3b1441 with ``THREADS=8``.

Flow changes for the new netlist
--------------------------------

* The crossings of the memory test had no bound in the constraints, and the
  request into the DSI side missed setup by 1.863 ns after the clock tree
  (``u_mbist.request`` to ``u_rb_write.u_bist_req_sync.stage[0]``). The start
  and result handshakes are now bounded like the other ring handshakes, and
  the request and answer levels to one link period without a hold check.
* ``rb_mem`` gates the SRAM enables with the complement of ``scan_en``. The
  scan enable stage stopped on those six gates. They now get leaf inverters
  of their own in the ``scan_en`` tree.
* The ring side's result copy takes the ``rclk`` chain to 814 flops, over
  the plan's 800. There is one ``rclk`` scan input, so the chain limit of the
  flow, the floorplan check and the plan is now 820.
* At the synthesis effort of release 2.1 the netlist starts at 53.0%
  (496,054 um2 of cells), which the floorplan check fails. Synthesis at the
  highest effort gives 52.9% (493,581 um2), high effort with area as the
  goal 52.9% (492,336 um2), and both together 52.8% (490,128 um2, adopted;
  52.7% with the tie cells of the placed design).
* The clock tree stage takes ``A_BIST_CLK`` and ``B_BIST_CLK`` of every SRAM
  off ``lclk`` with its ``B_CLK`` and hangs them on the leaf net that it
  builds for that ``B_CLK``. The clock report lists the three arrivals of
  each SRAM and fails when a pin is on another net or the three spread by
  more than 0.02 ns.
* Each read capture flop is placed before global placement in the channel
  row nearest its SRAM's pin edge, centred on its ``B_DOUT`` pin, and held
  there during global placement.

Column gap and channels
-----------------------

``flow/cut_nets.py`` reads the guides of a global route and counts, at every
gcell edge across the column gap (a horizontal cut) and across each channel
(a vertical cut), the nets whose guides cross it on the layers that run
across the cut. Usable tracks are those of the two layers inside the space,
less the tracks under supply straps, times 0.7 (the route adjustment of 0.3).
Release 2.1, at its last global route (0 tracks over)::

   column gap      59.89 um: worst cut at y 763.2 um, 151 nets against 174 usable tracks (87%)
                  Metal2: worst 86 of 87 usable tracks at y 856.8 um
   lower channel   60.00 um: worst cut at x 273.6 um, 141 nets against 192 usable tracks (74%)
                  Metal3: worst 88 of 100 usable tracks at x 273.6 um
   upper channel   60.00 um: worst cut at x 957.6 um, 159 nets against 192 usable tracks (83%)
                  Metal3: worst 101 of 100 usable tracks at x 1670.4 um

The release 3.0 netlist at the same array (build ``r30a``), counted at the
first global route, which the router writes even where it stops::

   column gap      59.89 um: worst cut at y 756.0 um, 220 nets against 174 usable tracks (127%)
   lower channel   60.00 um: worst cut at x 1015.2 um, 222 nets against 192 usable tracks (116%)
   upper channel   60.00 um: worst cut at x 950.4 um, 249 nets against 192 usable tracks (129%)

The trials below each change the array alone. Gap and channel are the
settings ``macro_column_gap`` and ``macro_channel``; the halo is
``macro_halo_y``, which sets how many rows a channel keeps. Overflow is that
of the first global route, and that of the routes after the repairs and the
incremental route that follow it (round 1 of the congestion rounds). Setup is the flow's ``lclk`` slack after the clock
tree and its repair (aim +0.6 ns). No trial reached the end of the
congestion rounds: each stopped on ``GRT-0232`` (congestion too high).

==========  ==========  =====  ====  ===========  =======  ====  =====  =====  ======
build       gap /       halo   draw  first route  round 1  gap   lower  upper  setup
            channel um  um           tracks over  tracks   cut   cut    cut    ns
==========  ==========  =====  ====  ===========  =======  ====  =====  =====  ======
base (2.1)  60 / 60     15.12  1     7            --       151   141    159    +0.622
r30a        60 / 60     15.12  1     4,446        3,634    220   222    249    +0.735
r30a_s2     60 / 60     15.12  2     6,779        6,134    199   230    247    +0.720
r30a_s3     60 / 60     15.12  3     7,632        5,512    227   242    263    +0.653
r30c (1)    60 / 60     15.12  1     7,549        9,031    215   240    244    +0.524
r30h (2)    60 / 60     15.12  1     stopped      11,666   224   247    262    +0.693
r30b        76 / 74     15.12  1     1,946        2,071    201   285    329    +0.585
r30b_s2     76 / 74     15.12  2     4,885        4,471    234   286    321    +0.672
r30f        76 / 74     22.68  1     3,127        1,365    254   243    307    +0.690
r30g        76 / 84     15.12  1     1,809        2,028    210   338    362    +0.083
r30i (2)    76 / 84     15.12  1     stopped      10,757   242   328    367    +0.699
r30d        80 / 60     15.12  1     2,702        2,914    241   198    263    +0.793
r30e        80 / 84     27.72  1     2,417        699      246   280    321    +0.384
==========  ==========  =====  ====  ===========  =======  ====  =====  =====  ======

(1) without the capture flops placed at their pins. (2) with the memory test's
registers and their input logic held beside the array's east end; the first
route itself stopped on congestion, and the worst cuts moved to the east
mouths of the channels (x 1,692 to 1,706 um).

The draws differ as much as the arrays do (4,446 to 7,632 tracks at 60 um,
1,946 and 4,885 at 76 and 74 um), so one draw does not judge an array. The
widest channels (``r30g``) also left the clock tree stage at +0.083 ns.
Wider channels that keep the rows of release 2.1 (a larger halo, ``r30e``
and ``r30f``) leave the fewest tracks over after the first repairs (699
and 1,365), so the added width serves the routes only where no cells come
into it.
The counts are those of each trial's own first route, so they show where
its nets went, not a fixed demand: every wider space drew more nets into
it. The worst cut of every release 3.0 trial lies in the upper channel just
west of the column gap (x 929 to 950 um), where the nets that come down the
gap from the north band turn west. The memory test's sequencer is placed in
the north band above the gap (its registers at a median of x 856, y 1085
um), and its first failing word takes the 256 capture outputs through an
8-way select, so the capture data and the shared BIST inputs both cross
between the channels and the north band through the gap.

Six arrays that keep the channel rows of release 2.1 went on through the
congestion rounds and the full route to the last global route before
detailed routing on some draws. Cuts here are counted on the guides of that
last route, against the usable tracks; setup is the flow's worst slack at
that route, and insertion the ``lclk`` figure of the clock tree stage.

==========  ==========  =====  ====  ===========  ===========  =======  =======  =======  ======  =========
build       gap /       halo   draw  first route  last route   gap      lower    upper    setup   insertion
            channel um  um           tracks over  tracks over  cut      cut      cut      ns      ns
==========  ==========  =====  ====  ===========  ===========  =======  =======  =======  ======  =========
r30e        80 / 84     27.72  1     2,417        stopped      --       --       --       --      2.207
r30e_s2     80 / 84     27.72  2     520          822          227/231  257/267  289/270  -1.90   2.662
r30e_s3     80 / 84     27.72  3     2,374        987          225/231  289/267  304/270  -2.43   2.188
r30k        84 / 92     31.5   1     695          1,468        257/244  277/294  312/295  -0.73   2.182
r30k_s2     84 / 92     31.5   2     1,240        1,243        236/244  269/294  318/295  -1.73   2.350
r30l        80 / 96     33.4   1     694          767          193/231  280/307  331/308  -2.36   2.592
r30l_s2     80 / 96     33.4   2     282          369          209/231  286/307  302/308  -1.19   2.542
r30m        80 / 108    39.4   1     5            10           212/231  270/343  295/349  +0.258  2.446
r30m_s2     80 / 108    39.4   2     27           13           211/231  315/343  333/349  +0.147  2.835
r30m_s3     80 / 108    39.4   3     6            4            200/231  284/343  327/349  -0.043  2.426
r30n        80 / 116    43.4   1     1            2            213/231  286/370  306/375  +0.049  2.333
r30n_s2     80 / 116    43.4   2     8            5            190/231  307/370  332/375  +0.123  2.748
r30n_s3     80 / 116    43.4   3     6            5            224/231  274/370  339/375  +0.090  2.567
==========  ==========  =====  ====  ===========  ===========  =======  =======  =======  ======  =========

From 108 um on, the channels hold their nets in every draw, and what is
left is a few vertical tracks at the array's east edge beside the lower
channel's east mouth (x 1,728 to 1,735 um, y 360 to 468 um): 10, 13 and 4
tracks on draws 1 to 3 at 108 um, and 2, 5 and 5 at 116 um. These arrays
keep the outline, pins and pin order and pass the floorplan check (52.7%
start utilization); the bands above and below the array lose 48 to 56 um
each, and the side bands 10 um. Draw 2 takes ``lclk`` to 2.835 ns (108 um) and 2.748 ns (116 um) of
insertion at the clock tree stage, over the 2.7 ns bound, so the taller
array also needs its tree held on every draw. Draw 3 at 116 um leaves
hold at -0.010 ns at the fast corner. Below 108 um the overflow that is left runs along the channels (821 of 822 tracks
horizontal in ``r30e_s2``, worst in the upper channel at y 777 to 806 um),
and the upper channel is over its usable tracks in every draw but
``r30l_s2``, while the lower one fits from 92 um on. Where the worst cut
fits, the overflow is left on single layers near the pins (Metal3 in the
channels), so the counts bound the spaces from below only. The flow's repairs do not hold setup on these
spread layouts (-0.73 to -2.43 ns at the last global route, against +0.6 ns
aimed at after the tree), and one draw takes ``lclk`` to 2.662 ns of
insertion, 38 ps under its bound.

Read capture flops
------------------

With the capture flops placed at their pins, the first route is 4,446
tracks over, against 7,549 without (``r30c``), and the worst read path at
the clock tree stage (estimated parasitics, slow corner) is +0.665 ns
against +0.450 ns::

   u_rb_read.g_bank[0].g_column[1].capture[7]$_DFF_P_/D    8.654    7.990    0.665 (MET)
     2.091    2.091   clock network delay (propagated)         (B_CLK of u_bank0_m1)
     5.898    7.989 ^ u_rb_mem.u_bank0_m1/B_DOUT[7]
     1.688    9.095   clock network delay (propagated)         (capture flop)

The wire from the pin to the flop takes no time. What is left is the SRAM's
access and the 0.40 ns by which the SRAM's clock comes after that of its
capture flops, which the tree gives every SRAM because its pin hangs two
buffers below a last-level trunk. The sign-off figure of release 2.1
(+0.587 ns) is not comparable until a routed layout is signed off.

Clock pins
----------

On ``r30a`` at the clock tree stage (estimated parasitics), the clock report
passes with every SRAM's three ``lclk`` pins on one leaf net::

   macro                         B_CLK_ns A_BIST_CLK_ns B_BIST_CLK_ns spread_ns
   u_rb_mem.u_bank0_m0              2.033       2.033       2.033     0.000
   u_rb_mem.u_bank0_m1              2.091       2.091       2.091     0.000
   u_rb_mem.u_bank1_m3              1.945       1.945       1.945     0.000
   clock report: PASS

A copy with ``u_bank0_m0/A_BIST_CLK`` moved to the leaf net of another SRAM
fails::

   clock report: FAIL, u_rb_mem.u_bank0_m0/A_BIST_CLK is on clock_sram_net_11, not on the leaf net of
   its B_CLK (clock_sram_net_1); u_rb_mem.u_bank0_m0 clock pins spread 0.221 ns, over 0.020 ns; ...

The ``lclk`` insertion delay at the clock tree stage is 2.089 ns (``r30a``).

What is open
------------

No release 3.0 build reaches zero overflow before detailed routing. The
best are 2 to 5 tracks on draws 1 to 3 (``r30n``, an 80 um gap and 116 um
channels whose halo keeps the rows of release 2.1) and 4 to 13 tracks at
108 um, and the flow
still holds the 60 um array of release 2.1, at which
draws 1 to 3 stop on congestion in the first rounds (4,446, 6,779 and 7,632
tracks at the first route). Not run: detailed routing, the
trunk drawing of the leaf nets that now reach three SRAM pins, the sign-off
``slack`` and ``electrical`` groups, the clock report on extracted
parasitics, the trunk check, scan shift and the gate equivalence of the
release 3.0 netlist. ``make check-placed``, ``check-variants`` and
``check-overflow-variants`` pass on ``r30a``. Holding the memory test beside the
array's east end (``r30h``, ``r30i``) made the channels' east mouths the
worst cuts and did not help. The next step is an array of
an 80 um gap and 108 to 116 um channels with halos that keep seven rows in
each channel, with the last vertical tracks at the array's east edge
cleared and the insertion delay held on every draw, before it is adopted
into the settings and the plan.
