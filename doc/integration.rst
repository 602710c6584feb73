Integration of brg_vcore
========================

``brg_vcore`` is a hard block with one level, placed between the D-PHY
receiver on its west side and the eDP transmitter PHY on its east side. Its
signal pins are on three edges, its supply pins are TopMetal1 straps, and
everything from TopMetal2 up is left to the chip.

The outline was fixed at RTL freeze. The die is 1974.72 x 1247.40 um
(2.463 mm2), with its origin at the lower left corner, and the core is
1954.56 x 1224.72 um at (10.08, 11.34). The outline, pins and supply straps
are the same in every release. The macro places are the same in every
release before 3.0, and again in releases 3.0 and 3.1. The figures of
timing, clocks, scan, supply and power in this chapter belong to the layout
of release 2.1 (commit fe33476) and come from the project's own reports on
it and from the sign-off run of its ``make signoff`` (run r23), which is
named where its figures are given, except in "Release 3.0" and "Release
3.1", which give the figures of those releases.

Pins and sides
--------------

========  =======  ======  ==================  ==============================================
edge      layer    pitch   span                order, south to north or west to east
========  =======  ======  ==================  ==============================================
west      Metal3   5.04    y 432.18 - 815.22   as the D-PHY's east edge: lane 0, lane 1,
                                               ``dsi_byteclk``, lane 2, lane 3
east      Metal3   2.52    y 417.06 - 830.34   as the eDP PHY's west edge: lane 0, lane 1,
                                               ``lclk``, lane 2, lane 3
north     Metal2   20.16   x 523.68 - 1410.72  ring, status, ``rclk``, resets, ``test_mode``,
                                               scan
south     none
========  =======  ======  ==================  ==============================================

Pitches and coordinates are in um, at the pin centers. Each clock pin sits at
the middle of its edge (y 623.70 on the west and east edges, x 987.36 on the
north edge), where its tree's root is. The pins of the west and east edges
face the PHYs' pins at the PHYs' own pitch, so the chip joins them with
straight Metal3 wires. A project check holds the block's west and east pin
order to the PHY views, and the hand-off repeats it on the final layout.

================================  =====  =================
west edge, per lane N             pins   y of lane 0 (um)
================================  =====  =================
``ppi_data_lN[0]`` to ``[15]``    16     432.18 - 507.78
``ppi_valid_lN``                  1      512.82
``ppi_active_lN``                 1      517.86
``ppi_sync_lN``                   1      522.90
================================  =====  =================

Lane 1 starts at y 527.94, ``dsi_byteclk`` follows it at 623.70, and lanes 2
and 3 start at 628.74 and 724.50. Each lane takes 19 pins (95.76 um).

================================  =====  =================
east edge, per lane N             pins   y of lane 0 (um)
================================  =====  =================
``edp_sym_lN[0]`` to ``[39]``     40     417.06 - 515.34
``edp_en_lN``                     1      517.86
================================  =====  =================

Lane 1 starts at y 520.38, ``lclk`` follows it at 623.70, and lanes 2 and 3
start at 626.22 and 729.54. Each lane takes 41 pins (103.32 um).

====================  ======================================================
x (um)                north edge, west to east
====================  ======================================================
523.68 - 684.96       ``ring_in_data[0]`` to ``[7]``, ``ring_in_valid``
705.12 - 866.40       ``ring_out_data[0]`` to ``[7]``, ``ring_out_valid``
886.56 - 967.20       ``sts_underflow``, ``sts_overflow``, ``sts_ecc_err``,
                      ``sts_crc_err``, ``sts_irq``
987.36                ``rclk``
1007.52 - 1047.84     ``rst_link_n``, ``rst_dsi_n``, ``rst_ring_n``
1068.00, 1088.16      ``test_mode``, ``scan_en``
1108.32 - 1249.44     ``scan_in[0]`` to ``[7]``
1269.60 - 1410.72     ``scan_out[0]`` to ``[7]``
====================  ======================================================

Port timing
-----------

The port budgets of *Interface of brg_vcore* count from the mean clock
arrival at the block's registers, and assume these drivers and loads:

================================  ===============  =======  ================================
ports                             driver           load     budget
================================  ===============  =======  ================================
``ppi_*``                         sg13g2_buf_4     10 fF    input delay 5.3 ns max, 0.0 min
``edp_*``                         sg13g2_buf_4     10 fF    output delay 3.0 ns max, 0.0 min
``ring_*``                        sg13g2_buf_2     20 fF    input and output delay 20 ns
``sts_*``                         sg13g2_buf_2     20 fF    output delay 20 ns
``scan_*`` (shift mode)           sg13g2_buf_2     20 fF    input and output delay 20 ns
other ports                       sg13g2_buf_2     20 fF    none (static or asynchronous)
================================  ===============  =======  ================================

At the slow corner the D-PHY view launches the PPI 4.46 to 4.66 ns after its
``dsi_byteclk`` pin at 5 to 20 fF, inside the 5.3 ns input budget, and the eDP
PHY view needs 0.20 ns of setup and 0.10 ns of hold at its ``lclk`` pin, so
the 3.0 ns output budget holds while the block's ``lclk`` insertion delay
stays at or under 2.7 ns. The figures of the typical and fast corners are
given with the PHY views below.

``make port-slack`` times the hand-off views in OpenSTA and prints the slack
at the block's ports at the slow, typical and fast corners, each corner in a
session of its own with only its Liberty loaded, because with several corners
in one session a fast figure can take the slow delays and hide a hold miss.
Each session reads the final netlist, the ``func`` constraints, the corner's
standard-cell and SRAM Liberty with its parasitics (rcmax, rcnom, rcmin) and
the two PHY views of that corner. It stops with an error when any of them is
missing, when a PHY view is at another voltage than the corner's cells, or
when a port group has no timed path. ``PORT_SLACK_VIEWS`` names another views
folder. Against the port budgets of the constraints, the views of the
release 2.1 layout give:

============================  =======  =======  =======  =======  =======  =======
ports                         setup    hold     setup    hold     setup    hold
                              slow     slow     typical  typical  fast     fast
============================  =======  =======  =======  =======  =======  =======
``ppi_*``                     +6.193   +0.362   +6.742   +0.207   +7.054   +0.119
``edp_*``                     +2.745   +0.952   +3.288   +0.584   +3.581   +0.386
``ring_in_*``                 +15.294  +0.337   +16.669  +0.201   +17.454  +0.105
``ring_out_*`` and ``sts_*``  +16.267  +0.511   +17.319  +0.286   +17.893  +0.171
every endpoint                +0.554   +0.282   +2.773   +0.167   +3.336   +0.098
============================  =======  =======  =======  =======  =======  =======

The hold figures count the budgets' minimum delays of 0.0 ns. The second
table replaces the budgets of the west and east edges by the PHY views'
own figures, counted from the PHY's clock pin at the block's clock port with
no chip wire between them. The D-PHY's launch delay becomes the input delay
of ``ppi_*``, and the eDP PHY's setup and hold become the output delay of
``edp_*``:

===============================  =======  =======  =======  =======  =======  =======
ports                            setup    hold     setup    hold     setup    hold
                                 slow     slow     typical  typical  fast     fast
===============================  =======  =======  =======  =======  =======  =======
``ppi_*`` from the D-PHY view    +8.515   +3.377   +10.040  +2.223   +10.964  +1.515
``edp_*`` into the eDP PHY view  +3.391   +2.699   +4.826   +1.626   +5.637   +1.020
===============================  =======  =======  =======  =======  =======  =======

All figures are in ns, from ``make port-slack`` on the layout of commit
fe33476 (run r23). The D-PHY view changes its outputs no earlier than 4.46 ns
after its clock pin at the slow corner and 1.98 ns at the fast corner, far
later than the budget's 0.0 ns.

OpenSTA drops every timing arc of both PHY views when it reads them (warnings
1212 and 1214), because the arcs are related to the PHY's clock, which is an
output pin of the view. The chip's timer must therefore be seen to keep these
arcs before it times the PHY interfaces through the views, and
``make port-slack`` applies the views' figures as port delays for this
reason.

Clocks
------

=============  =======  ================  ==========================================
clock          MHz      source            requirement
=============  =======  ================  ==========================================
lclk           135      eDP PHY           insertion delay at most 2.7 ns (slow corner)
dsi_byteclk    75       D-PHY             insertion delay at most 2.7 ns (slow corner)
rclk           25       chip              none beyond its period
=============  =======  ================  ==========================================

The three clocks are asynchronous to each other, and every crossing inside the
block is synchronized. The insertion delay bound keeps the PHYs' interface
timing, which counts the PHY's clock pin against the block's registers.

Insertion delay from the clock pin at the slow corner with the derates and the
extracted parasitics, from the project's clock report
(``scripts/clock_report.tcl``) on the release 2.1 layout (commit fe33476,
run r23):

=============  ===========  ======  ======  ======  ======
clock          sinks        count   min     mean    max
=============  ===========  ======  ======  ======  ======
lclk           flops        2885    1.819   2.105   2.297
lclk           SRAM clocks  8       1.718   1.821   2.019
dsi_byteclk    flops        1907    1.481   1.655   1.836
dsi_byteclk    SRAM clocks  8       1.463   1.618   1.715
rclk           flops        716     1.445   1.473   1.502
=============  ===========  ======  ======  ======  ======

Times are in ns. The SRAM clocks are ``B_CLK`` on ``lclk`` and ``A_CLK`` on
``dsi_byteclk``. The latest ``lclk`` flop is reached 0.33 ns later than in
release 2.0 (2.297 against 1.970 ns), 0.40 ns under the 2.7 ns bound. The
worst clock-pin slew at the typical corner is 64.2 ps in the clock report
(``u_raster.bs_done``). The sign-off run r23 gives a worst clock-pin slew of
62.7 ps (``u_raster.bs_done``) at the typical corner.

The mean arrival at the registers, midway between early and late, which the
port budgets count from, is as follows in the head of the functional SDC view
of the release 2.1 layout. The sign-off run r23 gives
mean arrivals of 2.010, 1.546
and 1.373 ns at the registers on the ports at the slow corner for ``lclk``,
``dsi_byteclk`` and ``rclk``.

=============  ========  ========  ========
clock          slow      typical   fast
=============  ========  ========  ========
lclk           2.004     1.234     0.795
dsi_byteclk    1.564     0.967     0.627
rclk           1.382     0.861     0.560
=============  ========  ========  ========

The clock trunks, from each root to the buffer level above the leaf drivers,
are routed with a non-default rule at double width (0.40 um) and spacing on
Metal4 and Metal5. Trunk wire by layer and width on the release 2.1 layout,
from the project's trunk check (``scripts/check_trunks.py``), in um:

=============  =====  ==============  ==============  ==========  ============
clock          nets   Metal4 0.40 um  Metal5 0.40 um  trunk       pin access,
                                                                  Metal1-3
=============  =====  ==============  ==============  ==========  ============
lclk           102    8551.8          13537.4         22089.3     84.5
dsi_byteclk    59     5530.4          7507.5          13037.9     66.8
rclk           19     760.5           1334.9          2095.4      9.6
=============  =====  ==============  ==============  ==========  ============

All 37.2 mm of trunk wire is on Metal4 and Metal5 at double width, and the
trunk check passes. The pin access is wire of the trunk nets on Metal1 to
Metal3 at single width, in pieces of at most 2 um where a trunk reaches a
pin, and is not counted as trunk.

Resets
------

``rst_link_n``, ``rst_dsi_n`` and ``rst_ring_n`` are active low, one per
domain, and may be asserted at any time with no relation to any clock. Each is
released inside the block by a synchronizer on its own clock, so the clock
must run for at least 2 cycles after the release before the domain leaves
reset, and crossings to the other domains resume 32 clocks after both of
their ends are out of reset. A pulse of any width is seen. The reset ports are
bounded by a maximum delay of 7.4 ns inside the block. What each reset alone
does is given in *Interface of brg_vcore*, "Resets".

The resets need no order. At power-up all three are held low until the three
clocks run, and may then be released in any order. Video starts once both
``rst_dsi_n`` and ``rst_link_n`` are high and the ring has written and applied
the timing registers. The ring must see ``rst_ring_n`` high before its first
write.

Scan and test
-------------

=============  =====  ==============================================================
port           bits   use
=============  =====  ==============================================================
scan_en        1      shift enable, held at 0 in functional mode
scan_in        8      chain inputs
scan_out       8      chain outputs
test_mode      1      bypasses the reset synchronizers, held at 0 in functional mode
=============  =====  ==============================================================

=======  =============  ======
chain    clock          flops
=======  =============  ======
0        lclk           721
1        lclk           721
2        lclk           722
3        lclk           721
4        dsi_byteclk    636
5        dsi_byteclk    636
6        dsi_byteclk    635
7        rclk           716
=======  =============  ======

The eight chains of the release 2.1 layout's scan plan hold all 5,508 flops
of the block, none of them mixing clocks, so no lock-up latches are needed
and the three clocks need no phase relation during shift. In shift,
``test_mode`` and ``scan_en`` are held at 1, the three resets are held high
(with ``test_mode`` at 1 they act on the flops directly, and a low reset
clears the chains), and each chain's clock port is pulsed at 20 MHz. A full
load takes 722 shift clocks on ``lclk``. The scan inputs and outputs have 20
ns of the 50 ns period outside the block, from the mean clock arrival at the
registers, as in the ``shift`` constraints. The project's scan shift
simulation flushes a pattern through every chain of the final netlist this
way.

In functional mode ``scan_en`` and ``test_mode`` must be tied or driven to 0.
Every clock gate takes ``scan_en`` as its test enable. The project's gating
report counts 3,362 of the 5,508 registers (61.0%) behind a clock gate.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal, 1.08 V at the
slow corner). The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside
the block. The supply pins are the vertical TopMetal1 straps, 4.0 um wide and
39 of each net, running from y 11.12 to 1236.28 um (``VDD``) and from
y 10.71 to 1236.69 um (``VSS``). ``VDD`` straps are centered at
x = 22.58 + 50 k um and ``VSS`` straps at x = 47.58 + 50 k um (k = 0 to 38). Signals use Metal1 to Metal5 only, and the block has no shapes
on TopMetal2.

The chip is expected to run horizontal TopMetal2 straps across the block and
to join them to the TopMetal1 straps by TopVia2 where they cross. The sign-off
analysis feeds the block at those crossings, with ``VDD`` straps at
y = 100, 300, ..., 1100 um and ``VSS`` straps at y = 200, 400, ..., 1200 um,
so each net is fed every 200 um in y and every 50 um in x. With this feed
pitch the static IR drop is analyzed at the slow corner with the power of the
workload run, against the block's 24 mV per rail. Only the figures of the
sign-off command are given here. On the release 2.1 layout the sign-off run
r23 gives 1.44 mV on ``VDD`` and 1.14 mV on
``VSS``, at a power of 28.38 mW, with the worst points at
(1729.5, 529.5) um and (1918.8, 661.9) um.

The same analysis was run on the release 1.0 layout with its own power of
28.03 mW at coarser TopMetal2 pitches, each with the ``VSS`` straps half a
pitch above the ``VDD`` straps (*Runs*, r14). These figures are those of
release 1.0 and were not measured again:

=========  ====================  ====================  =======  =======  ===========
pitch      ``VDD`` straps, y     ``VSS`` straps, y     VDD      VSS      run
=========  ====================  ====================  =======  =======  ===========
200 um     100, 300, ..., 1100   200, 400, ..., 1200   1.90 mV  1.46 mV  ``release3``
400 um     200, 600, 1000        400, 800, 1200        2.06 mV  1.76 mV  ``feed400``
800 um     400, 1200             800                   2.29 mV  3.36 mV  ``feed800``
=========  ====================  ====================  =======  =======  ===========

Strap positions are in um, and every strap crosses the whole block. On the
release 1.0 layout the worst point of ``VDD`` is at (1751.98, 287.77) at
every pitch and that of ``VSS`` at (1911.72, 283.12), both clock buffers in
the east band, about 285 um above the south edge. The drop of the chip's own
grid from its pads to the block's pins adds to the block's drop, so the
chip's budget has to leave the block its 24 mV. Another feed is analyzed by
writing its feed points with ``make power-sources`` and running ``make
ir-feed`` on the routed build.

Power is analyzed at the slow corner on the activity of the workload run
(four-lane video at the full input rate, 348.8 us). The sign-off run r23 on
the release 2.1 layout gives, with the clock buffers and clock gates as the
clock tree and the flip-flops and latches as sequential:

==========================  ======================================
group                       mW
==========================  ======================================
sequential                  13.76
clock tree                  6.58
SRAM macros                 4.04
combinational               4.00
total                       28.38
of which leakage            0.05
==========================  ======================================

Release 2.0 drew 28.16 mW in total (run r19).

Memories
--------

The eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros are inside the block.
Their pins are tied as follows:

====================================  ==========================================================
pins                                  tied to
====================================  ==========================================================
``A_BIST_*``, ``B_BIST_*``            0 (clock, enables, address, data and bit masks), so the
                                      BIST ports are inactive
``A_WEN``, ``A_REN``                  1 and 0, so port A only writes
``B_WEN``, ``B_REN``, ``B_DIN``       0, 1 and 0, so port B only reads
``A_BM``                              all ones, so whole words are written
``B_BM``                              0
``A_DLY``, ``B_DLY``                  1
====================================  ==========================================================

The pins keep these levels in every release. Since release 2.1 the tied
pins of one macro share a tie cell, up to eight pins within 20 um of the
first pin of their group, and the tied inputs of standard cells share one,
up to eight in a square of 40 um. The tie nets are kept from buffering and
repair, and every load is within 60 um of its tie cell.

In release 3.0 the BIST pins are no longer tied: the memory self-test drives
them, and both BIST clock pins of each macro are on the leaf net of its
``B_CLK`` (*Microarchitecture of brg_vcore*, "Rate buffer"). The table above
holds for release 2.1 and earlier.

Up to release 2.1 the SRAMs have no test access from outside the block. No
BIST port of any macro reaches a block pin, and no scan path reaches the
macros' arrays. The scan chains hold the flops that drive the macros' inputs
and capture their read data, but there is no scan wrapper or bypass around
the macros. The chip therefore cannot run a memory test on these arrays
through the block's pins, and its test plan cannot cover them. Only video
passing through the rate buffer writes and reads them.

PHY views
---------

``views/`` holds black-box views of both neighbours (LEF, Liberty and a
Verilog stub each), written by ``scripts/phy_views.py``. They give the PHYs'
edge pins in the order above, on Metal3, at 5.04 um pitch on the D-PHY and
2.52 um on the eDP PHY, the interface timing against the PHY's own clock pin,
and the analog pins on the far edge (``dsi_*`` lane pairs on the D-PHY,
``ml_l*`` pairs and ``refclk`` on the eDP PHY). The D-PHY drives
``dsi_byteclk`` and the eDP PHY drives ``lclk``. Both have ``VDD``, ``VSS``,
``AVDD`` and ``AVSS``. The views stand in for the real PHYs only for
floorplanning and timing at the chip level, and must be replaced by the
vendor's views once they exist.

Each PHY has a Liberty model at each corner (``dphy_rx_slow.lib``,
``dphy_rx_typical.lib``, ``dphy_rx_fast.lib`` and the same for ``edp_tx``), at
the kit's conditions slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
slow figures are those of the interface plan. The typical and fast delays,
output transitions and setup are the slow ones scaled as the kit's standard
cells scale: by the mean clock-to-output of ``sg13g2_dfrbp_1`` at that corner
over its mean at the slow corner, 0.653 at typical and 0.443 at fast, which
``scripts/phy_views.py`` reads from the kit's Liberty. The eDP PHY's hold
keeps its slow figure at every corner, because the kit flop's hold does not
shrink with its delays (its mean rises from -0.229 ns at slow to -0.109 ns at
fast), and a smaller figure would hide misses.

============================================  ===============  ===============  ===============
figure                                        slow             typical          fast
============================================  ===============  ===============  ===============
D-PHY launch after ``dsi_byteclk``, 5-20 fF   4.460-4.660 ns   2.912-3.043 ns   1.976-2.064 ns
eDP PHY setup at ``lclk``                     0.200 ns         0.131 ns         0.089 ns
eDP PHY hold at ``lclk``                      0.100 ns         0.100 ns         0.100 ns
============================================  ===============  ===============  ===============

Hand-off views
--------------

``make views`` builds the hand-off folder ``build/brg_vcore/views/`` from the
final database, each view in a layout session of its own, and
``make check-views`` reads it back. The figures of this chapter were taken
from the views of the release 2.1 layout (commit fe33476, run r23).

==========================  ==============================================================
file                        content
==========================  ==============================================================
brg_vcore.gds               the routed block with fill, merged with the kit's cells and
                            the SRAM macros
brg_vcore.v                 the final netlist with scan chains, without fill cells and
                            supply pins, for simulation, timing and equivalence
brg_vcore_fill.v            the same with fill cells and ``VDD`` and ``VSS`` connections,
                            for LVS and power
brg_vcore.lef               abstract: outline, signal pins, the TopMetal1 supply straps
                            and obstructions on Metal1 to Metal5 and TopMetal1
brg_vcore_slow.lib          timing model at slow_1p08V_125C with rcmax parasitics
brg_vcore_typical.lib       timing model at typ_1p20V_25C with rcnom parasitics
brg_vcore_fast.lib          timing model at fast_1p32V_m40C with rcmin parasitics
brg_vcore_rcmax.spef        parasitics for the slow corner
brg_vcore_rcnom.spef        parasitics for the typical corner
brg_vcore_rcmin.spef        parasitics for the fast corner
brg_vcore_func.sdc          constraints of the functional mode
brg_vcore_shift.sdc         constraints of scan shift
dphy_rx.*, edp_tx.*         the PHY black-box views (Verilog, LEF, Liberty at each corner)
pin_order.txt               the pin-order check of the final layout against the PHY views
==========================  ==============================================================

The abstract's pins and TopMetal1 straps are the same shapes as the GDS pins,
and the block's routed metal on Metal1 to Metal5 lies under its obstructions.

Each Liberty model is written in a session that has only its own corner
loaded, because with several corners loaded a fast model takes the slow
clock-to-output and hides hold misses at the top. The models are timed with
the standard-cell Liberty that sign-off reads (the flow platform's copy) and
the kit's SRAM Liberty. They are built from ``brg_vcore_func.sdc`` without its
port drivers and loads, because a driving cell counts into every arc and the
chip brings its own. The head of each model records its corner, libraries,
parasitics and the derates and uncertainties that the constraints apply:

======================  ===========================================================
item                    value
======================  ===========================================================
late cell delays        1.113 (5% OCV and 6% aging)
late net delays         1.05
early cell and net      0.95, so hold gets no aging credit
setup uncertainty       lclk 0.22 ns, dsi_byteclk 0.40 ns, rclk 1.2 ns
hold uncertainty        0.05 ns on every clock
======================  ===========================================================

The models describe the functional mode. ``scan_en`` and ``test_mode`` are
held at 0 and have no arcs, and the reset ports carry only their 7.4 ns bound,
as setup arcs. Scan shift is timed at the chip on the netlist with the SPEF
and ``brg_vcore_shift.sdc``.

The port setup and hold arcs of the models carry no clock uncertainty, and
the ``minimum_period`` of each clock includes its setup uncertainty, so the
chip applies its own uncertainty at the ports. Exceptions with ``-through`` or
``-to`` are not in the models. The functional constraints have none at the
ports, so the models are complete there.

The SPEF files come from one extraction with the kit's reference rules
(rcnom). The rcmax and rcmin files scale its capacitance by 1.12 and 0.88
through ``*C_UNIT``, the spread of the sign-off parasitics, and keep its
resistance. Each file names its extraction corner in its first line. Timed
with these files (``make port-slack``, every endpoint), the block's worst
setup slack at the slow corner is +0.554 ns and its worst hold slack at the
fast corner +0.098 ns.

The SDC files are plain SDC that any timer reads without the project's
scripts. The port budgets are written out as numbers with a ``-reference_pin``
on the register clock pin nearest the mean arrival of that clock at all three
corners, which is how the block's constraints count them, and each file's
head lists the mean arrivals at each corner. Drivers are named by cell alone,
so that any corner's library resolves them. ``make check-views`` fails on a
missing or empty view, on a LEF or GDS outline other than the frozen die, on
pins or straps that differ between the LEF and the GDS, on a model or SPEF
that names another corner, on a PHY model that is missing at a corner or has
another corner's voltage, and on an SDC that holds anything other than SDC
commands or does not load without a warning in OpenSTA on the final netlist
with the slow Liberty. A script in ``tests/cases/`` makes twelve broken copies
of the folder, one for each of these failures, and ``make check-views``
requires every one of them to fail.

Releases
--------

Release 2.1 is the design of this tree. ``make views`` builds its view set
into ``build/brg_vcore/views/``, and ``make signoff`` builds the layout, the
views and their read-back check before the sign-off run (run r23 on commit
fe33476). Each earlier release is built from its own commit in a clean clone
with ``git checkout`` and ``make signoff``. Release 2.0 is commit e64c262
(run r19), which writes its views into ``build/brg_vcore/views/``. Releases
1.0 and 1.1 are commit 616eaac, which builds release 1.0 into
``build/brg_vcore/views/`` and release 1.1, the ECO on the routed release 1.0
block, into ``build/brg_vcore_eco1/views/``. A chip takes the whole view set
of one release and never mixes files of two sets.

===================  ===========================  ===============================  ===========================  ===========================
item                 release 1.0                  release 1.1                      release 2.0                  release 2.1
===================  ===========================  ===============================  ===========================  ===========================
source               commit 616eaac               commit 616eaac                   commit e64c262               this tree (commit fe33476)
views folder         ``build/brg_vcore/views/``   ``build/brg_vcore_eco1/views/``  ``build/brg_vcore/views/``   ``build/brg_vcore/views/``
sign-off run         r12, again in r16            r16, ``brg_vcore_eco1``          r19, ``brg_vcore``           r23, ``brg_vcore``
``VERSION``          0x01                         0x02                             0x03                         0x03
``LANE_POLARITY``    none                         at 0x21                          at 0x21                      at 0x21
PHY Liberty          slow                         slow                             slow, typical, fast          slow, typical, fast
===================  ===========================  ===============================  ===========================  ===========================

Release 1.1 added ``LANE_POLARITY`` (*Interface of brg_vcore*, "Lane
polarity") by an ECO of 331 cells beside the unchanged cells of release 1.0.
Release 2.0 has the register in its RTL at the same address and with the same
function, and ``VERSION`` reads 0x03. Software written for release 1.1 runs on
release 2.0 unchanged, apart from a check of ``VERSION``.

Every release is laid out on the outline that was frozen for release 1.0. The
die, the pins with their layers, places and order, the supply straps and the
macro places are those given in the sections above, so any release replaces
another in the chip with no change to the chip's floorplan, its PHY wiring or
its TopMetal2 grid. Releases 2.0 and 2.1 are each laid out again from their
RTL, so their cells, nets, clock trees and scan chains are new, and their
netlist, SPEF, Liberty models, SDC files and LEF obstructions differ from
those of every other release. The PHY views are the same files in releases
2.0 and 2.1.

The views of the four releases differ as follows:

==================================  ===============================  ===============================  ===============================  ===============================
item                                release 1.0                      release 1.1                      release 2.0                      release 2.1
==================================  ===============================  ===============================  ===============================  ===============================
registers, all scan flops           5,570                            5,618                            5,724                            5,508
chain lengths 0 to 7                739 739 738 739 636 636 635 708  750 743 755 747 636 636 635 716  775 775 776 775 636 636 635 716  721 721 722 721 636 636 635 716
full scan load                      739 shift clocks                 755 shift clocks                 776 shift clocks                 722 shift clocks
registers behind a clock gate       3,534 (63.4%)                    3,554 (63.3%)                    3,554 (62.1%)                    3,362 (61.0%)
``lclk`` insertion delay, flops     2.170 ns                         2.172 ns                         1.970 ns                         2.297 ns
``edp_*`` port slack, setup slow    +2.719 ns                        +2.719 ns                        +3.348 ns                        +2.745 ns
``edp_*`` port slack, hold fast     +0.262 ns                        +0.263 ns                        +0.175 ns                        +0.386 ns
worst endpoint, setup slow (views)  +0.507 ns                        +0.379 ns                        +0.795 ns                        +0.554 ns
worst endpoint, hold fast (views)   +0.069 ns                        +0.069 ns                        +0.075 ns                        +0.098 ns
==================================  ===============================  ===============================  ===============================  ===============================

The port figures of releases 1.0 and 1.1 come from ``make port-slack`` and
``make eco-port-slack`` on each view set at commit 616eaac, those of release
2.0 from ``make port-slack`` at commit e64c262, and those of release 2.1 from
``make port-slack`` at commit fe33476. The worst endpoint of the release 1.1
views is the recovery check of the link reset at a reset leaf that took a new
register.

Changes from release 2.0
------------------------

Release 2.1 has the function, the register map and the ports of release 2.0.
``VERSION`` still reads 0x03, because the register map is unchanged, and
software written for release 2.0 runs on release 2.1 as it is. The pins,
their layers, places and order, the outline, the supply straps and the macro
places are those of release 2.0, so the chip's floorplan, PHY wiring and
TopMetal2 grid stay as they are.

Inside the block the release recovers cell area to start at 51.7%
utilization of the frozen core: the packer's staging window holds 24 bytes
in place of 48 (the late column reads keep at most 16, and the throughput is
the same), tied pins share tie cells, synthesis maps for area where paths
have slack, and the smaller netlist is placed at a density of 0.5,
routability-driven, and routed again (*Runs*, r20 to r22). The chip sees
this only through the views:

* The timing at the ports, the insertion delays and the mean clock
  arrivals are new (sections "Port timing" and "Clocks"). Every port budget
  is still met at the three corners.
* Every view of the block is new. The PHY views are unchanged.
* The scan chains are shorter on ``lclk``. The chip's scan patterns must be
  generated again for the new chains and flop order.
* The block holds fewer instances and far fewer tie cells.

==================================  ===================================  ===================================
item                                release 2.0                          release 2.1
==================================  ===================================  ===================================
scan flops                          5,724                                5,508
chain lengths 0 to 7                775 775 776 775 636 636 635 716      721 721 722 721 636 636 635 716
full scan load                      776 shift clocks                     722 shift clocks
standard cells, without fill        39,025                               35,196
cell area, without fill             688,797 um2                          652,489 um2
tie cells (``tielo``, ``tiehi``)    2,587 (1,776, 811)                   610 (251, 359)
clock gates                         86                                   86
SRAM macros                         8                                    8
``lclk`` insertion delay, max       1.970 ns to flops, 1.609 ns to       2.297 ns to flops, 2.019 ns to
                                    ``B_CLK``                            ``B_CLK``
``dsi_byteclk`` insertion, max      1.520 ns to flops, 1.381 ns to       1.836 ns to flops, 1.715 ns to
                                    ``A_CLK``                            ``A_CLK``
mean arrival, slow (SDC view)       1.680, 1.324, 1.247 ns               2.004, 1.564, 1.382 ns
clock-pin slew, typical (report)    98.6 ps                              64.2 ps
clock trunk wire                    36.4 mm                              37.2 mm
power, workload, slow               28.16 mW (r19)                       28.38 mW
==================================  ===================================  ===================================

The cell figures are counted in the netlist view (``brg_vcore.v``) of each
release, with the sizes of the standard-cell LEF. The mean arrivals are
those of ``lclk``, ``dsi_byteclk`` and ``rclk``. The figures of release 2.0 belong to
its layout of commit e64c262 (run r19), those of release 2.1 to the layout of
commit fe33476 (run r23).

Release 3.0
-----------

Release 3.0 adds the memory self-test. Its views are built by ``make views``
from commit 57b662a in the ``make signoff`` of run r28, and they belong to
that release alone; the views of release 2.1 (commit fe33476) stay valid for
release 2.1. What the chip sees change from release 2.1:

* ``VERSION`` reads 0x04. MBIST_CTRL to MBIST_BITS (0x33 to 0x3C) are new,
  and STATUS and IRQ_ENABLE bit 6 flag a failed test, so ``sts_irq`` can
  report it. Every other register keeps its address, reset value and
  meaning (*Interface of brg_vcore*, "Registers").
* A test keeps the BIST enables high for 5,134 link clocks (38.0 us). From
  the ring write of the start to the ring read that returns done the bench
  counts 5,657 link clocks (41.9 us), the start's crossings and the release
  included.
* A test is taken only with the link and DSI sides disabled and no burst
  in progress, so software runs it at start-up or with the display off,
  after an apply with link enable and DSI enable at 0. After every test the
  rate buffer starts empty, and video after it needs a new apply.
* While the test runs, the block draws 32.7 mW at the slow corner,
  averaged from the start write to the read of done in the ``wuxga2`` run,
  against 28.0 mW for the video workload, and its static IR drop is
  1.30 mV against 24 mV (``make bist-power``, run r28). About 520 of the
  window's 5,657 link clocks lie outside the BIST enables, so the test alone
  draws up to a tenth more. The chip should not start it while other blocks
  on the same supply run their own memory tests or heavy traffic.
* The macros moved: the array now has an 80 um column gap and 116 um
  channels, so the lower left corners of the SRAMs lie at x 244.32 and
  1026.72 um and y 223.71, 476.68, 633.65 and 886.62 um on the die (run
  r27). The block's outline, pins and supply straps are unchanged, and its
  LEF obstructions follow the new array.
* The scan chains hold 793, 793, 794, 793, 638, 638, 639 and 815 flops
  (5,903 in all), so the full scan load is 815 shift clocks, and the chip's
  patterns must be generated again.

==================================  ===============================
item                                release 3.0
==================================  ===============================
registers, all scan flops           5,903
chain lengths 0 to 7                793 793 794 793 638 638 639 815
full scan load                      815 shift clocks
``lclk`` insertion delay, flops     2.177 ns
``lclk`` insertion delay, SRAMs     1.858 ns (``B_CLK`` and both BIST clock pins)
``edp_*`` port slack, setup slow    +3.265 ns
``edp_*`` port slack, hold fast     +0.172 ns
``ppi_*`` port slack, hold fast     +0.091 ns
worst endpoint, setup slow (views)  +0.752 ns
worst endpoint, hold fast (views)   +0.086 ns
==================================  ===============================

The port figures come from ``make port-slack`` on the layout of run r28, the
clock figures from its clock report.

Release 3.1
-----------

Release 3.1 mends three faults of release 3.0 in the RTL and is laid out
again. Its views are built by ``make views`` from commit a744552 in the
``make signoff`` of run r29. What the chip sees change from release 3.0:

* ``ECC_SINGLE`` and ``CRC_ERROR`` count both events of an 8-byte word in
  every such word. In release 3.0 a run of words with two events lost one
  event a word from the fourth on.
* After ``rst_dsi_n`` the rest of the row in progress carries zeros or its
  own bytes. In release 3.0 it could carry bytes sent earlier.
* A load during the frame lock hold sends its MSA whole. In release 3.0 the
  held line's BS could cut it.
* Outline, pins, pin order, supply straps, macro places, registers and
  ``VERSION`` (0x04) are those of release 3.0. The scan chains hold 793, 793,
  794, 793, 638, 638, 637 and 815 flops (5,901 in all), so the chip's
  patterns must be generated again.

==================================  ===============================
item                                release 3.1
==================================  ===============================
registers, all scan flops           5,901
chain lengths 0 to 7                793 793 794 793 638 638 637 815
full scan load                      815 shift clocks
``lclk`` insertion delay, flops     2.332 ns
``lclk`` insertion delay, SRAMs     1.844 ns (``B_CLK`` and both BIST clock pins)
``dsi_byteclk`` insertion, flops    1.581 ns
``edp_*`` port slack, setup slow    +2.946 ns
``edp_*`` port slack, hold fast     +0.241 ns
``ppi_*`` port slack, hold fast     +0.175 ns
worst endpoint, setup slow (views)  +0.909 ns
worst endpoint, hold fast (views)   +0.146 ns
power, workload, slow corner        28.0 mW
power over the memory test          32.3 mW, static IR drop 1.56 mV
IR drop, 200 um feed, VDD / VSS     1.64 / 1.31 mV
IR drop, 400 um feed, VDD / VSS     1.79 / 1.51 mV
IR drop, 800 um feed, VDD / VSS     2.35 / 2.64 mV
==================================  ===============================

The port figures come from ``make port-slack`` on the layout of run r29, the
clock figures from its clock report, the power figures from its sign-off
run and ``make bist-power``, and the IR drop at the 400 and 800 um feeds from
``make ir-feed`` on the same build, with the straps of the table in "Supplies and power grid".

Release 3.2
-----------

Release 3.2 mends two faults of release 3.1 in the RTL and is laid out
again. Its views are built by ``make views`` from commit 7b6aa87 in the
``make signoff`` of run r30. What the chip sees change from release 3.1:

* An apply of pattern 3 that loads at the BS starting vertical blanking
  keeps that BS's VB-ID 0x01 and its MSA, and the idle pattern's first BS
  follows one link clock after the MSA's SE. In release 3.1 a second BS took
  the place of the VB-ID, Mvid and Maud.
* The frame after a lost VSS is shown. In release 3.1 a frame larger than
  the rate buffer whose VSS was lost stopped the video until a reset.
* Outline, pins, pin order, supply straps, macro places, registers and
  ``VERSION`` (0x04) are those of release 3.0. The scan chains hold 794, 793,
  794, 793, 638, 638, 637 and 815 flops (5,902 in all), so the chip's
  patterns must be generated again.

==================================  ===============================
item                                release 3.2
==================================  ===============================
registers, all scan flops           5,902
chain lengths 0 to 7                794 793 794 793 638 638 637 815
full scan load                      815 shift clocks
``lclk`` insertion delay, flops     2.278 ns
``lclk`` insertion delay, SRAMs     2.043 ns (``B_CLK`` and both BIST clock pins)
``dsi_byteclk`` insertion, flops    1.636 ns
``edp_*`` port slack, setup slow    +3.085 ns
``edp_*`` port slack, hold fast     +0.228 ns
``ppi_*`` port slack, hold fast     +0.172 ns
worst endpoint, setup slow (views)  +0.616 ns
worst endpoint, hold fast (views)   +0.146 ns
power, workload, slow corner        28.1 mW
power over the memory test          32.6 mW, static IR drop 1.87 mV
IR drop, 200 um feed, VDD / VSS     1.46 / 1.15 mV
IR drop, 400 um feed, VDD / VSS     1.51 / 1.25 mV
IR drop, 800 um feed, VDD / VSS     2.07 / 2.58 mV
==================================  ===============================

The port figures come from ``make port-slack`` on the layout of run r30, the
clock figures from its clock report, the power figures from its sign-off
run and ``make bist-power``, and the IR drop at the 400 and 800 um feeds from
``make ir-feed`` on the same build, with the straps of the table in "Supplies and power grid".

All views are built by the Makefile from the repository and the installed
tools. The README states whether the block is signed off and lists every open
item with its figure.
