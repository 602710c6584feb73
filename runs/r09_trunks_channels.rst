r09: clock trunks, channel congestion and the setup margin
==========================================================

The frozen layout of r07 passed the sign-off command but left three faults:
the trunk check failed (62 problems, 354 um of 45.3 mm off Metal4/Metal5 at
double width), global routing overflowed at the SRAM channel mouths, and the
worst setup path at slow had +0.107 ns because of a 0.51 ns clock stage. Each
fix below went in by cause and was judged at global route before detailed
routing. The flow was rerun from synthesis in this worktree (26,864
instances) at 6 threads; the figures after come from that build.

Congestion
----------

The congestion map of the frozen layout (``runs/images/r09_congestion_before.png``)
is red in the column gap from top to bottom and at all four channel mouths.
The nets there were the bank select cells of ``u_rb_read`` and the write data.
With each bank in a channel of its own, bit ``i`` of bank 0 and bit ``i`` of
bank 1 lie in different channels, and the placer put the select of each bit
next to the bank 1 capture flop, so every ``cap_lo`` bit crossed from the
upper channel to the lower one through the 40 um column gap, and every
``a_din`` bit fed both channels. The macros over the array block Metal1 to
Metal4, so the column gap and the channel ends are the only ways across.

Each channel now holds the same word bits of both banks (bits [63:0] in the
upper channel, [127:64] in the lower one, bank 0 above and bank 1 below), so
the select of a bit and its write data stay in one channel, and the column
gap is 60 um. The macro orientations, the outline and the array's place are
unchanged. These trials were rejected on their global routes:

==========================================================  ==================  ================
trial                                                       overflow, tracks    worst gcell
==========================================================  ==================  ================
frozen layout                                               5,661               138 %
bank select held east of the array (a region)               over 5,000          181 %
pairing by word bits, column gap 40 um                      2,460               119 %
pairing by word bits, column gap 60 um (adopted)            906                 107 %
as adopted, channels 80 um                                  --                  145 %
as adopted, write side held in the west band                --                  135 %
as adopted, cell-free channel ends                          2,517               117 %
as adopted, routability-driven placement                    1,032               128 %
as adopted, pin-access halo 7.56 um                         113                 101 %
as adopted, pin-access halo 11.34 um                        99                  105 %
==========================================================  ==================  ================

A density cap in the channels could not be tried: the placer treated a
partial blockage as a full one and emptied the channels (75,327 tracks at the
first route). The
overflow is counted against the flow's 30 % layer adjustment; every edge over
it still has free tracks, and detailed routing ends with 0 violations.

The halos of one or two more rows along the SRAM pin edges leave the read-bus
pin access free of cell pins (``runs/images/r09_congestion_halo_trial.png``
at 11.34 um) and take the overflow to 99 to 186 tracks, but in
both trial builds the router then ran two or three trunk nets along an SRAM
edge or between the rail via stacks of the grid and wrote a few microns of
them as taper, so the trunk check failed (7 and 8 problems). The halo stays at one row until the trunks
keep clear of those places.

Clock tree
----------

The worst path of r07 (``u_tu_pack.tu_len[5]`` to ``u_tu_pack.level[4]``)
was launched through ``clkbuf_7_30__f_lclk``, a ``sg13g2_buf_4`` that the
tree builder placed in the bank 0 channel to drive six leaf buffers in the
channel and one above the SRAM::

   7    0.163    0.268    0.422    2.104 ^ clkbuf_7_30__f_lclk/X (sg13g2_buf_4)
   6    0.026    0.074    0.293    2.416 ^ clkbuf_leaf_173_lclk/X (sg13g2_buf_4)

The tree builder clusters by straight distance, but from a channel a wire
can leave only through a mouth or the column gap, because Metal4 is blocked
over the SRAM and Metal5 runs along it. That net was routed 1,034 um for a
half perimeter of 308 um. After the tree is built, the flow now moves a
tree buffer whose loads all lie across a macro row to those loads, and hangs a
buffer or clock gate that lies across a row from its driver on the driver of
the same level that it reaches by the shortest way round the macros. In the
final build one buffer moved and six cells changed driver (a 1,020 um way
became 480 um, a 550 um way 50 um), and the longest routed detour of an
``lclk`` tree net fell from 725 um to 342 um. The old worst endpoint now
has +0.791 ns, and no stage of its clock paths is over 0.30 ns.

Trunks
------

Two causes made the 62 problems. The nets from the SRAM leaf buffers to the
SRAM clock pins count as trunk, but the flow gave the trunk rule only to nets
without a sink, so those nets ran up to 14.7 um on Metal1 and Metal2. The
router also wrote the last micron before an SRAM pin, and 49 um along the die
edge at the ``lclk`` port, at the default width (taper). The SRAM branch nets
now carry the rule and the trunk layers, and the 19 trunk nets that end at an
SRAM clock pin or a clock port are drawn by the flow before detailed routing:
a via stack to Metal4 at each end (at an SRAM 1 um outside its edge after a
1.1 um Metal2 stub), joined on Metal4 and a Metal5 jog at double width,
clear of the grid. The router keeps them.

Results
-------

==========================================  ======================  ======================
figure                                      r07 (frozen layout)     r09
==========================================  ======================  ======================
trunk check                                 FAIL, 62 problems       PASS
trunk length, lclk                          28,961 um, 99.18 %      24,586 um, 100 %
trunk length, dsi_byteclk                   12,440 um, 99.05 %      13,964 um, 100 %
trunk length, rclk                          3,780 um, 100 %         3,558 um, 100 %
global route overflow (first route)         5,661 tracks, 1.9 %     906 tracks, 0.3 %
global route overflow before detailed       --                      1,169 tracks
routing
detailed route violations                   0                       0
setup WNS at slow, sign-off                 +0.107 ns               +0.593 ns
hold WNS, sign-off (fast)                   +0.090 ns               +0.070 ns
setup WNS at slow, flow                     +0.152 ns               +0.451 ns
hold WNS, flow                              +0.062 ns               +0.085 ns
insertion delay lclk, flops / SRAMs         2.416 / 2.012 ns        2.310 / 2.015 ns
insertion delay dsi_byteclk, flops / SRAMs  1.781 / 1.571 ns        1.790 / 1.585 ns
clock-pin slew at typical                   56.9 ps                 56.1 ps
==========================================  ======================  ======================

``signoff run signoff/brg_vcore.toml -D build=build/brg_vcore --only
slack,electrical``::

   PASS  electrical   19 of 19 items passed, 202 s
   PASS  slack        42 of 42 items passed, 203 s
   figures: period_ns=7.407 setup_slack_ns=0.59251 hold_slack_ns=0.070276

The worst setup path at slow runs from ``u_tu_pack.tu_len[3]`` to
``u_rb_read.rd_addr[7]``, the worst hold path at fast from
``u_rb_write.flush_addr[2]`` to ``u_rb_write.a_addr[2]``.

Trunk length by layer and width (``scripts/check_trunks.py``; the pin access
below 2 um on Metal1 to Metal3 is left out)::

   clock        trunk nets layer    width um  length um
   lclk                 95 Metal4       0.40    10100.3
   lclk                 95 Metal5       0.40    14486.1
   dsi_byteclk          36 Metal4       0.40     5229.6
   dsi_byteclk          36 Metal5       0.40     8734.6
   rclk                 21 Metal4       0.40     1605.5
   rclk                 21 Metal5       0.40     1952.0
   trunks: PASS

Insertion delay at the slow corner with the derates (``scripts/clock_report.tcl``)::

   clock        sinks   count   min_ns  mean_ns   max_ns
   lclk         flops    2907    2.008    2.148    2.310
   lclk         macros      8    1.896    1.952    2.015
   dsi_byteclk  flops    1903    1.489    1.621    1.790
   dsi_byteclk  macros      8    1.404    1.494    1.585
   clock report: PASS

Every SRAM clock pin is listed there on its own; ``B_CLK`` runs from 1.896 to
2.015 ns and ``A_CLK`` from 1.404 to 1.585 ns.

Ten worst setup paths of each clock, functional mode at slow, from the flow's
timing report before and after:

=======  ===================================================  =======  =================================================
r07      lclk                                                 r09      lclk
=======  ===================================================  =======  =================================================
+0.152   ``tu_len[5]`` to ``u_tu_pack.level[4]``              +0.451   ``u_raster.acc[1]`` to ``acc[2]``
+0.316   ``tu_len[5]`` to ``u_rb_read.rd_addr[2]``            +0.470   ``u_raster.cur[47]`` to ``step_const[25]``
+0.319   ``tu_len[5]`` to ``u_tu_pack.underflow_q``           +0.475   ``u_raster.cur[69]`` to ``step_const[139]``
+0.363   ``tu_len[5]`` to ``u_rb_read.words_left[9]``         +0.496   ``u_raster.cur[69]`` to ``step_const[138]``
+0.365   ``tu_len[5]`` to ``u_rb_read.rd_addr[7]``            +0.505   ``u_raster.acc[1]`` to ``acc[6]``
+0.369   ``tu_len[5]`` to ``u_rb_read.rd_addr[8]``            +0.509   ``u_raster.acc[1]`` to ``acc[3]``
+0.379   ``tu_len[5]`` to ``u_rb_read.rd_addr[0]``            +0.516   ``u_raster.acc[2]`` to ``acc[23]``
+0.379   ``tu_len[5]`` to ``u_rb_read.words_left[11]``        +0.543   ``u_raster.acc[1]`` to ``acc[4]``
+0.380   ``tu_len[5]`` to ``u_rb_read.rd_addr[1]``            +0.554   ``u_raster.cur[46]`` to ``nvid_x5[24]``
+0.387   ``tu_len[5]`` to ``u_rb_read.words_left[8]``         +0.557   ``u_raster.vline[1]`` to ``hpos[1]``
=======  ===================================================  =======  =================================================

=======  ===================================================  =======  =================================================
r07      dsi_byteclk                                          r09      dsi_byteclk
=======  ===================================================  =======  =================================================
+2.577   ``c_loop_cont`` to ``u_crc.crc_run[3]``              +2.443   ``c_loop_lo[1]`` to ``u_crc.result_q[3]``
+2.618   ``c_loop_cont`` to ``u_crc.crc_run[10]``             +2.498   ``c_loop_lo[1]`` to ``u_crc.result_q[10]``
+2.708   ``c_loop_cont`` to ``u_crc.result_q[3]``             +2.526   ``c_loop_lo[1]`` to ``u_crc.crc_run[3]``
+2.746   ``c_loop_cont`` to ``u_crc.result_q[10]``            +2.607   ``c_loop_lo[1]`` to ``u_crc.crc_run[10]``
+2.863   ``c_loop_cont`` to ``u_crc.crc_run[15]``             +2.668   ``c_loop_cont`` to ``u_crc.crc_run[8]``
+2.865   ``c_loop_cont`` to ``u_crc.crc_run[7]``              +2.676   ``c_loop_cont`` to ``u_crc.result_q[8]``
+2.890   ``c_loop_cont`` to ``u_crc.crc_run[0]``              +2.696   ``c_loop_lo[1]`` to ``u_crc.result_q[0]``
+2.961   ``c_loop_cont`` to ``u_crc.crc_run[1]``              +2.696   ``c_loop_lo[1]`` to ``u_crc.result_q[7]``
+2.971   ``c_loop_cont`` to ``u_crc.result_q[15]``            +2.730   ``c_loop_cont`` to ``u_crc.result_q[1]``
+2.981   ``c_loop_cont`` to ``u_crc.crc_run[8]``              +2.733   ``c_loop_lo[1]`` to ``u_crc.result_q[15]``
=======  ===================================================  =======  =================================================

All ``dsi_byteclk`` paths start in ``u_pkt_parse``. The ten worst ``rclk``
paths are the ring input ``ring_in_valid`` into the configuration registers
of ``u_ring_node``, +14.454 to +14.701 ns before and +14.576 to +14.725 ns
after. The ``lclk`` margin is now set by the logic depth of the raster's
pacing sums and the packer's level, not by the clock tree.

Open and unchecked
------------------

* Global routing still overflows by 1,169 tracks before detailed routing,
  mostly Metal5 and Metal3 at the west end of the upper channel and the east
  mouth of the lower one (``runs/images/r09_congestion_after.png``). The
  pin-access halo above removes nearly all of it once the trunks keep clear
  of the SRAM edges and the rail via stacks.
* The trunk check passes on this build, but the router's taper near the rail
  via stacks depends on the placement, and it struck two trunk nets in each
  halo trial. A rerun on a new netlist can meet it.
* Only the slack and electrical groups of the sign-off command and the
  project's clock report and trunk check were run on this build; DRC, LVS,
  IR drop and the other groups were not.
