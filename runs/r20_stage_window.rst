r20: staging window at 24 bytes
===============================

The floorplan of release 2.0 starts at 53.8% on the frozen outline against
51 to 53%. Of its 384 ``win`` and 48 ``mask`` flops at ``STAGE_BYTES`` 48,
the late column reads use 16 bytes at most, and the lane mapper takes a
window byte only below the level, so the bytes above the 16th are loaded and
never read. The specification accepts 24 to 48 bytes. The RTL default of
``brg_vcore`` and of ``tu_pack`` is now 24, and nothing else in the RTL
changes.

Model
-----

The model's late-read window (``window_shortfalls`` with ``late``, every
unit length after every other from a row start) keeps at most the bytes
below after any clock. ``test_late_reads`` now runs each lane count at
exactly that size, with no short clock, and checks that one byte less
overflows. Run r18 listed 8 bytes on one lane, where the model keeps 5.

=====  ==========  ==============================
lanes  bytes kept  largest read-to-symbol figure
=====  ==========  ==============================
1      5           7 link clocks
2      8           7 link clocks
4      16          8 link clocks
=====  ==========  ==============================

``test_window_line_ends`` still passes at 24, 32 and 48 bytes, and the whole
model suite passes (22 tests, 16 s).

Bench and read budget
---------------------

``tests/regress/run_stage_bytes.sh`` passed all five runs at each size, and
``make read-budget`` measured every run of the sign-off bench and ``meet``
on the RTL default, now 24 bytes, and the regression runs at 24, 32 and 48
through the wrapper:

===========================  ==============  ==============  ==============
                             48              32              24
===========================  ==============  ==============  ==============
bytes kept, four lanes       16              16              16
regression runs              5 of 5 pass     5 of 5 pass     5 of 5 pass
workload in, out             8.00, 16.00     8.00, 16.00     8.00, 16.00
underflows, wuxga2           0, 0            0, 0            0, 0
read budget, regression      7 to 8          7 to 8          7 to 8
read budget, 13 bench runs   7 to 8 (r18)    --              7 to 8
synthesized instances        28,771          27,730          27,321
registers                    5,724           5,580           5,508
cell area, synthesis         497,283 um2     482,188 um2     476,044 um2
instances at the floorplan   31,583          --              30,133
start utilization            53.8%           --              52.9%
===========================  ==============  ==============  ==============

The read budget at 24 gives the same figures as r18 run by run, from
``workload`` (23,040 columns, 7 to 8) to ``wuxga2`` (92,160 columns, 7 to
7), and ``rst_link`` again leaves out 15 columns taken by its resets. The
check reads::

   read budget: PASS, within 8 link clocks
   fault extra_stage: caught, workload 8 to 9 (RTL 7 to 8); flow 8 to 9 (RTL 7 to 8);

Synthesis
---------

``make synth STAGE_BYTES=N`` in build folders of their own, and ``make
synth`` with the default, which gives the 24-byte netlist. The synthesis
report at 48 and at 24::

   cells 28771                          cells 27321
   registers 5724                       registers 5508
   area 1267416.076                     area 1246177.277

The report's area includes the 770,133 um2 of the eight macros. The 216
registers are exactly the window and mask flops, and the rest of the 1,450
instances is the view and shift multiplexing behind them. The synthesis
estimate, with ideal clocks and wires by fan-out and before any repair, puts
the worst ``lclk`` endpoint at ``u_tu_pack.level`` (-1.001 ns at 24) where
it was ``u_raster.acc`` (-0.911 ns at 48). These figures are not the
layout's, which follow below.

The floorplan (``make floorplan``, the release 2.0 flow) places 30,133
instances, tie cells included, with 0.4966 mm2 of cells against 0.5179 mm2
at 48, so the start utilization falls from 53.81% to 52.92%, inside the
specification's band. ``scripts/check_floorplan.py`` passes the rule, and its
row leaves ``signoff/pending``. Reaching 52.0% needs about 0.022 mm2 more.

Mutants
-------

``signoff run signoff/brg_vcore.toml --only mutants`` on the 24-byte RTL
(24 minutes on two threads)::

   PASS  mutants      2 of 2 items passed, 1464 s
         note: survivor 110 (control): rtl/pkt_parse.sv:386: 'last0 > 18'd7' stuck at 1, in the logic of u_pkt_parse.loop_keep

The draw catches 30 of 30 over all modules and 19 of 20 in control logic,
after four mutants proved equivalent were replaced, against 28 of 30 and 19
of 20 in release 2.0. The two window survivors of release 2.0 (mask of byte
29, byte 28) have no byte to act on, and no mutant of this draw lands on
bytes 16 to 23, which are still loaded and never read. The one survivor is
the ``loop_keep`` mutant of ``pkt_parse`` that *Verification plan* already
lists as equivalent. No new test was needed.

Placement and clock tree
------------------------

Both netlists went through the release 2.0 flow up to the clock tree, in
folders of their own (``make cts``, two threads). Slack is the flow's own
report at the slow corner with the derates, placement with ideal clocks and
before repair, the clock tree after setup and hold repair.

======================================  ================  ================
                                        48                24
======================================  ================  ================
instances after placement               35,494            33,842
instances after the clock tree          38,348            36,321
placed utilization                      58.9%             57.8%
placed ``lclk`` setup, ideal clocks     +0.120 ns         -0.838 ns
hold buffers added                      812               562
``lclk`` setup after the clock tree     +0.778 ns         +0.675 ns
hold after the clock tree               +0.100 ns         +0.100 ns
``lclk`` tree sinks and buffers         3,101 and 800     2,885 and 820
``lclk`` tree levels                    9                 11
``lclk`` insertion delay, slow          2.034 ns          2.932 ns
======================================  ================  ================

The placed miss at 24 is the raster's command logic, from the settings
register ``u_raster.cur[126]`` to ``u_raster.cmd_q[13]`` through six long
nets (0.095 to 0.155 pF), so the settings registers and the raster are
placed apart here, as in run r17. Repair after the clock tree recovers it,
and the worst ``lclk`` path is then ``u_tu_pack.tu_len[5]`` to
``u_rb_read.b_addr_q[3]`` at +0.675 ns.

The ``lclk`` tree of the 24-byte placement is two levels deeper and its
insertion delay breaks the specification's 2.7 ns::

   lclk          insertion delay  2.932 ns at slow, OVER 2.7 ns

The latest sink is ``u_rb_read.b_addr_q[11]``. The tree builder made every
``lclk`` path 11 stages deep (skew 78 ps, against 8 to 9 stages and 147 ps
at 48). The smaller window removes 216 clock sinks and adds none, so the
deeper tree is the tree builder's answer to this placement. The layout at
24 bytes must bring it back within 2.7 ns, with the tree settings, before
the size can be signed off.

Routing
-------

``make route`` (four threads) on both clock-tree databases. At 48 the stage
ends as in release 2.0. At 24 it fails at its last step::

   error: 2 trunk nets still tapered: clknet_3_2__f__00816_, clknet_3_3__f__00816_

======================================  ================  ================
                                        48                24
======================================  ================  ================
first global route, overflow            9 tracks          867 tracks
last global route before detailed       1 track           259 tracks
routing, overflow (``GRT-9010``)
detailed routing                        0 violations      0 violations
trunk nets left tapered                 0                 2, stage fails
``lclk`` setup, last global route       +0.557 ns         +0.275 ns
hold, worst corner                      +0.100 ns         +0.060 ns
utilization before fillers              62.3%             61.6%
======================================  ================  ================

Of the 199 congested gcells at 24, most lie in the column gap of the macro
array (x from 900 to 1,000 um, around the lower channel at y 200 to 400 um
and the upper one near y 700 to 800 um), with a few at the east mouth near
x 1,714 um, the places that runs r09, r11 and r17 cleared for the release
2.0 netlist. The flow of release 2.0 was closed on that netlist's placement
in six trials (run r17), and the smaller netlist places differently. The
24-byte layout therefore needs the congestion and the ``lclk`` tree worked
again. The named nets in the congested gcells are the capture data of
``rb_read``, the settings (``u_raster.cur``, ``u_link_cfg_xfer``), the
packer's symbols to the lane encoders (``u_tu_pack.sym_data``) and its plan
registers, and clock nets, none of them window bytes.

Not run
-------

The final stage, the views and sign-off of the 24-byte netlist were not
run, so the sign-off slack, the gate-level runs, the sign-off ``size``
figure and the clock-pin slew stay open, beside the routing failure and the
``lclk`` insertion delay above.
