Integration of brg_vcore
========================

``brg_vcore`` is a hard block with one level, placed between the D-PHY
receiver on its west side and the eDP transmitter PHY on its east side. Its
signal pins are on three edges, its supply pins are TopMetal1 straps, and
everything from TopMetal2 up is left to the chip.

The outline was fixed at RTL freeze. The die is 1974.72 x 1247.40 um
(2.463 mm2), with its origin at the lower left corner, and the core is
1954.56 x 1224.72 um at (10.08, 11.34). The figures in this chapter come from
the release layout, which the flow built from the frozen RTL and which passed
the sign-off runs ``release1`` and ``release2``, and from the project's clock
report and trunk check on that layout. They are replaced by the figures of the
final run once it is made.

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

The D-PHY view launches the PPI 4.46 to 4.66 ns after its ``dsi_byteclk``
pin at 5 to 20 fF, inside the 5.3 ns input budget. The eDP PHY view needs
0.20 ns of setup and 0.10 ns of hold at its ``lclk`` pin, so the 3.0 ns output
budget holds while the block's ``lclk`` insertion delay stays at or under
2.7 ns. Both PHY views are characterized at the slow corner only.

The slack at the block's ports, timed on the hand-off views (final netlist,
``func`` constraints, the rcmax parasitics at the slow corner and the rcmin
parasitics at the fast corner) in OpenSTA, is:

================================  ===========  ==========  ==========
ports                             setup, slow  hold, slow  hold, fast
================================  ===========  ==========  ==========
``ppi_*``                         +6.165 ns    +0.326 ns   +0.079 ns
``edp_*``                         +2.603 ns    +0.537 ns   +0.185 ns
``ring_in_*``                     +14.362 ns   +0.466 ns   +0.155 ns
``ring_out_*`` and ``sts_*``      +16.520 ns   +0.460 ns   +0.144 ns
================================  ===========  ==========  ==========

The hold figures count the budgets' minimum delays of 0.0 ns. The D-PHY view
changes its outputs no earlier than 4.46 ns after its clock pin at the slow
corner, far later than the budget allows. Its fast-corner figure is not in
the view and must come with the vendor's views.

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

Insertion delay from the clock pin at the slow corner with the derates, from
the clock report on the release layout:

=============  ===========  ======  ======  ======  ======
clock          sinks        count   min     mean    max
=============  ===========  ======  ======  ======  ======
lclk           flops        2907    1.917   2.087   2.416
lclk           SRAM clocks  8       1.902   1.972   2.012
dsi_byteclk    flops        1903    1.532   1.646   1.781
dsi_byteclk    SRAM clocks  8       1.421   1.517   1.571
rclk           flops        708     1.211   1.266   1.338
=============  ===========  ======  ======  ======  ======

Times are in ns. The worst clock-pin slew at the typical corner is 56.9 ps.
The mean arrival at the registers, midway between early and late, which the
port budgets count from, is as follows in run ``release2``:

=============  ========  ========  ========
clock          slow      typical   fast
=============  ========  ========  ========
lclk           1.966     1.246     0.834
dsi_byteclk    1.541     0.979     0.654
rclk           1.173     0.745     0.497
=============  ========  ========  ========

The clock trunks, from each root to the buffer level above the leaf drivers,
are routed with a non-default rule at double width (0.40 um) and spacing on
Metal4 and Metal5. Trunk wire by layer and width on the release layout, in um:

=============  =====  ==============  ==============  ============  ============  ============  =======
clock          nets   Metal4 0.40 um  Metal5 0.40 um  Metal4/5 at   Metal1-3      Metal1-3      total
                                                      0.20 um       pin access    off the rule
=============  =====  ==============  ==============  ============  ============  ============  =======
lclk           110    11444.9         17279.8         135.4         93.8          101.0         29054.9
dsi_byteclk    43     4650.2          7672.1          1.7           38.1          116.3         12478.4
rclk           17     1701.7          2078.3          0.1           17.4          0.0           3797.5
=============  =====  ==============  ==============  ============  ============  ============  =======

Of the 45.3 mm of trunk wire, 354 um (0.8%) is off the rule, in single-width
pin approaches and parts of the SRAM clock branches, so the trunk check fails
and the block is not yet signed off.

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
0        lclk           727
1        lclk           727
2        lclk           726
3        lclk           727
4        dsi_byteclk    634
5        dsi_byteclk    634
6        dsi_byteclk    635
7        rclk           708
=======  =============  ======

The eight chains hold all 5,518 flops of the block, none of them mixing
clocks, so no lock-up latches are needed and the three clocks need no phase
relation during shift. In shift, ``test_mode`` and ``scan_en`` are held at 1,
the three resets are held high (with ``test_mode`` at 1 they act on the flops
directly, and a low reset clears the chains), and each chain's clock port is
pulsed at 20 MHz. A full load takes 727 shift clocks on ``lclk``. The scan
inputs and outputs have 20 ns of the 50 ns period outside the block, from the
mean clock arrival at the registers, as in the ``shift`` constraints. The
project's scan shift simulation flushes a pattern through every chain of the
final netlist this way.

In functional mode ``scan_en`` and ``test_mode`` must be tied or driven to 0.
Every clock gate takes ``scan_en`` as its test enable.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal, 1.08 V at the
slow corner). The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside
the block. The supply pins are the vertical TopMetal1 straps, 4.0 um wide and
running from y 11.12 to 1236.28 um, 39 of each net. ``VDD`` straps are
centered at x = 22.58 + 50 k um and ``VSS`` straps at x = 47.58 + 50 k um
(k = 0 to 38). Signals use Metal1 to Metal5 only, and the block has no shapes
on TopMetal2.

The chip is expected to run horizontal TopMetal2 straps across the block and
to join them to the TopMetal1 straps by TopVia2 where they cross. The sign-off
analysis feeds the block at those crossings, with ``VDD`` straps at
y = 100, 300, ..., 1100 um and ``VSS`` straps at y = 200, 400, ..., 1200 um,
so each net is fed every 200 um in y and every 50 um in x. With this feed
pitch the static IR drop of run ``release2`` is 0.74 mV on the worst rail at the
slow corner with the activity of the workload run, against the block's 24 mV per rail. The drop
of the chip's own grid from its pads to the block's pins adds to this, so the
chip's budget has to leave the block its 24 mV, and a coarser feed than every
200 um must be analyzed again.

Power on the workload run (run ``release2``, slow corner, 348.8 us of
four-lane video at the full input rate):

==========================  ========
part                        mW
==========================  ========
internal                    21.01
switching                   6.51
leakage                     0.05
total                       27.57
of which clock network      5.94
of which SRAM macros        4.04
==========================  ========

Memories
--------

The eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros are inside the block and
have no test access from outside. Their pins are tied as follows:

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

Memory test is therefore not part of this block and must be covered in the
chip's test plan. The scan chains reach the flops around the macros, not the
macros' contents.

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

Hand-off views
--------------

``make views`` builds the hand-off folder ``build/brg_vcore/views/`` from the
final database, each view in a layout session of its own, and
``make check-views`` reads it back. The views of this chapter were made from
the release layout of runs ``release1`` and ``release2``.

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
dphy_rx.*, edp_tx.*         the PHY black-box views (Verilog, LEF, Liberty)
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
with these files, the block's worst setup slack at the slow corner is
+0.073 ns and its worst hold slack at the fast corner +0.079 ns, against
+0.107 ns and +0.090 ns in sign-off, whose own extraction reads about 3% less
wire capacitance.

The SDC files are plain SDC that any timer reads without the project's
scripts. The port budgets are written out as numbers with a ``-reference_pin``
on the register clock pin nearest the mean arrival of that clock at all three
corners, which is how the block's constraints count them, and each file's
head lists the mean arrivals at each corner. Drivers are named by cell alone,
so that any corner's library resolves them. ``make check-views`` fails on a
missing or empty view, on a LEF or GDS outline other than the frozen die, on
pins or straps that differ between the LEF and the GDS, on a model or SPEF
that names another corner, and on an SDC that holds anything other than SDC
commands or does not load without a warning in OpenSTA on the final netlist
with the slow Liberty. A script in ``tests/cases/`` makes ten broken copies of
the folder, one for each of these failures, and ``make check-views`` requires
every one of them to fail.

All views are built by the Makefile from the repository and the installed
tools. The README states whether the block is signed off and lists every open
item with its figure.
