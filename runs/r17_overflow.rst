r17: global-routing overflow of the release 2.0 netlist
=======================================================

The RTL with the lane polarity synthesizes to 28,344 instances and 5,618
registers (28,189 and 5,570 in release 1.0). The outline, pins, pin order and
macro placement are unchanged. The flow of release 1.0 was rerun on this
netlist from synthesis at 4 threads (build ``base``): global routing
overflowed by 78 tracks at the first route and by 65 before detailed routing.
Every trial below was judged at its last global route (``ROUTE_STOP=global
make route`` stops the routing stage there); detailed routing ran only on the
adopted flow and on the runs named in the tables. Overflow is counted, as in
r11, against the flow's 30 % layer adjustment.

Cause
-----

The congestion map of ``base`` (``runs/images/r17_congestion_before.png``)
has two hot spots. Thirty gcells overflow by one track in the column gap
beside the lower row (x 957 to 1015 um, y 273 to 410 um). Of the 106 nets
there, 70 run from the capture flops and bank select cells of both channels
to the byte rotator (``u_tu_pack.rot``), which the placer put right below the
gap (x 860 to 1060 um), so the read data of both channels took the gap to the
south band. Twenty-two gcells overflow by up to 5 tracks at the corner below
the lower east SRAM (x 1713 to 1800 um, y 223 to 288 um). Nearly all of the
251 nets there feed the packer's last stage, whose 128 ``sym_data`` registers
straddled that corner (x 1678 to 1798 um, y 125 to 370 um): ``frame_l5`` and
the window's bytes (``dat``) came from the south band, the MSA fields came
from the north and the outputs went to the lane encoders in the east band.
The traffic of ``u_raster.cur`` named in r11 is the MSA fields: 192 of the
230 bits of the link settings are muxed into ``sym_data``.

Fix
---

The packer's last stage (the ``sym_*``, ``tps_cnt``, ``bs_cnt`` and
``lane_en`` registers and the logic in front of their data pins, 1,557 cells
and 23,600 um2) is placed in a region below the east band, from 15.12 um east
of the array to the core's east edge and from the core's bottom edge to
15.12 um below the array. The region is half full. The window's bytes now
enter it from the west over the whole height of the south band, the MSA
fields and the outputs to the lane encoders cross its top edge over the
width of the east band, and no bus turns round the corner. With the last
stage there, the placer put the bank select and rotator west of the gap
(x 551 to 736 um). For 389 of the 847 nets from the lower channel to the
south band the west mouth is now the shorter way, and the gap no longer
overflows. The placer places a region's cells on their own and keeps every
other cell out of it.

The region drew the Mvid and Nvid settings registers and the pixel pacer
(``step_const``, ``acc``) into the south band, while the other settings
registers stayed north. The tree behind the settings registers' clock gate
then spans the east band, and at the last global route ``u_raster.cur[69]``
launched at 2.28 ns into ``u_raster.step_const[83]``, clocked at 1.61 ns
(+0.339 ns against +0.484 ns in ``base``; routed +0.574 ns in build ``x1``).
Setup is now repaired to 0.6 ns of slack after the clock tree, so that the
routing stage starts from the sized cells; repairing to that margin at
global route instead took the overflow from 11 to 21 tracks.

The region is only needed while global placement spreads the cells, and is
dropped after it. Kept, it also bound legalization and the repairs in every
later stage, and the first global route overflowed by 8 tracks. Dropped, the
first route overflows by 1; the repairs on the global routes then insert 360
buffers in 316 nets for slew and fanout and bring it to 8 before detailed
routing. On the RTL with late column
reads (below), dropping the region took it from 24 tracks to 1.

Trials
------

Overflow in tracks at the first global route and at the last one before
detailed routing, and the worst setup slack at slow at the last global
route (flow report). R is the region of the last stage with 15.12 um clear of
the array, R+M adds the setup margin after the clock tree, and R+M+D, the
adopted flow, drops the region after global placement. A region keeps all
other cells out of its box.

==================================================================  =====  ==========  ===========
trial                                                               first  before DR   setup, ns
==================================================================  =====  ==========  ===========
release 1.0 flow (build ``base``)                                   78     65          +0.484
R                                                                   7      11          +0.339
R, settings registers in a region beside the array's east end       915    371         -0.886
R, settings registers in a region in the north band (400 um)        32     50          +0.057
R, setup margin 0.6 ns at global route                              7      21          +0.571
R+M                                                                 8      7           +0.291
R+M, region 40 um clear of the array                                6      10          +0.632
as above, settings registers in the north band's east end           91     137         +0.313
as above, settings registers at the top of the east band            30     14          +0.146
as above, an empty region west of the gap (a 500 um blockage)       181    153         +0.347
as above, bank select and rotator in that region                    1,974  864         +0.535
as above, pixel pacer in the north band above the array             521    237         +0.280
as above, pixel pacer in the south band below the array             9      42          +0.560
R+M, 60 um clear of the array's east end                            19     49          +0.224
R+M, region for the part that the window's bytes feed only          151    363         +0.676
R+M, pixel pacer in the core's north-east corner                    428    31          +0.069
R+M, lane encoders in a region beside their pins                    --     784         +0.472
R+M, a fresh global route after the repairs                         8      9           +0.318
R+M, 50 router rounds without the early end                         8      7           +0.291
R+M, a cell-free strip of 30 x 140 um beside the lower east SRAM    13     22          +0.617
R+M+D (adopted)                                                     1      8           +0.497
R+M+D, a fresh global route after the repairs                       1      6           +0.484
R+M+D, the placement's repair with the routing stage's margins      8      9           +0.634
==================================================================  =====  ==========  ===========

Each region for the settings registers, the pacer or the rotator moved the
rest of the placement by more than what was left, and in four of them the
column gap overflowed again. A fresh global route after the repairs, in
place of the incremental one, left hold at +0.031 ns (R+M) and +0.023 ns
(R+M+D) at global route, against the 0.1 ns that the repair had given. More
router rounds gave the same routes.

Results
-------

Routed figures are the flow's own reports (``reports/6_final_timing.rpt``,
worst of all clocks at each corner), sign-off's ``slack`` group and
``scripts/check_trunks.py``. Start utilization is that of
``scripts/check_floorplan.py`` on the floorplan, and the layout's instances
leave out fillers. R+M was routed as build ``brg_vcore`` before the last
change and signed off for slack as well.

===============================================  ===================  ===================  ===================
figure                                           release 1.0 flow     R+M                  adopted (R+M+D)
===============================================  ===================  ===================  ===================
global route overflow, first route               78 tracks            8 tracks             1 track
global route overflow before detailed routing    65 tracks            7 tracks             8 tracks
detailed route violations                        0                    0                    0
antenna violations                               0                    0                    0
setup WNS at slow / fast, flow                   +0.636 / +3.296 ns   +0.711 / +3.248 ns   +0.588 / +3.228 ns
hold WNS at slow / fast, flow                    +0.165 / +0.069 ns   +0.225 / +0.058 ns   +0.256 / +0.067 ns
setup WNS at slow / typical / fast, sign-off     --                   +0.665 / +2.897 /    +0.609 / +2.836 /
                                                                      +3.411 ns            +3.353 ns
hold WNS at slow / typical / fast, sign-off      --                   +0.266 / +0.144 /    +0.300 / +0.155 /
                                                                      +0.038 ns            +0.066 ns
trunk check                                      PASS (100 %)         PASS (100 %)         PASS (100 %)
synthesis instances                              28,344               28,344               28,344
start utilization                                53.4 %               53.4 %               53.4 %
layout instances                                 37,799               38,534               38,157
===============================================  ===================  ===================  ===================

``signoff run signoff/brg_vcore.toml -D build=build/brg_vcore --only
slack,electrical`` on the adopted layout::

   PASS  electrical   19 of 19 items passed, 122 s
   PASS  slack        42 of 42 items passed, 122 s
   figures: period_ns=7.407 setup_slack_ns=0.60915 hold_slack_ns=0.065764

The worst setup path at slow in sign-off is the SRAM read from
``u_rb_mem.u_bank0_m1`` into ``u_rb_read.g_bank[0].g_column[1].capture[30]``
(+0.609 ns; release 1.0 +0.596 ns from ``u_raster.cur[69]`` to
``u_raster.step_const[139]``). In the flow it is ``u_raster.cur[70]`` to
``u_raster.step_const[108]`` (+0.588 ns). The worst hold path at fast runs
between the capture flops ``u_rb_read.g_bank[0].g_column[3].capture[3]`` and
``g_bank[1].g_column[3].capture[3]`` on the scan chain (+0.066 ns, against
+0.047 ns in release 1.0). In R+M it was ``u_rec_fifo.wr_gray[0]`` to
``u_rb_write.a_addr[3]`` (+0.038 ns). The adopted flow adds 358 layout
instances to those of the release 1.0 flow. With the region kept, the region
alone added 162 (build ``x1``, routed setup +0.574 ns in the flow) and the
setup margin 573 more.

``make check-placed`` on the adopted build: the floorplan check is OPEN on
the listed start utilization, the placed check passes (58.4 %, chains of 636
to 749 flops) and so does the pin order. The start utilization follows from
synthesis alone, since the flow changes nothing before placement: 28,189
instances gave 53.3 % in release 1.0, and the lane polarity in the RTL adds
155 instances (48 registers) and gives 53.4 %.

The RTL with late column reads
------------------------------

The packer with the late column reads (``rtl/tu_pack.sv`` of commit 95ec3bf,
the rest of the RTL as above) synthesizes to 28,771 instances and 5,724
registers, 427 and 106 more, and starts at 53.8 %. The three flows were run on
it to the final stage (builds ``h1base`` and ``h1``):

===============================================  ===================  ===================  ===================
figure                                           release 1.0 flow     R+M                  adopted (R+M+D)
===============================================  ===================  ===================  ===================
global route overflow, first route               16 tracks            15 tracks            9 tracks
global route overflow before detailed routing    19 tracks            24 tracks            1 track
detailed route violations                        0                    0                    0
setup WNS at slow / fast, flow                   +0.326 / +3.268 ns   +0.523 / +3.215 ns   +0.665 / +3.351 ns
hold WNS at slow / fast, flow                    +0.214 / +0.057 ns   +0.231 / +0.063 ns   +0.232 / +0.067 ns
setup WNS at slow / typical / fast, sign-off     --                   +0.722 / +2.821 /    +0.813 / +3.017 /
                                                                      +3.317 ns            +3.441 ns
hold WNS at slow / typical / fast, sign-off      --                   +0.281 / +0.143 /    +0.282 / +0.144 /
                                                                      +0.064 ns            +0.059 ns
trunk check                                      PASS                 PASS                 PASS
layout instances                                 38,471               39,005               39,036
===============================================  ===================  ===================  ===================

With the adopted flow the one edge left is in the east band beside the
lower east SRAM (1757, 396) um (``runs/images/r17_congestion_late_reads.png``).
The worst setup path at slow in sign-off runs from ``u_raster.cmd_q[13]`` to
``u_tu_pack.level[5]`` (+0.813 ns), and the worst hold path at fast from
``u_tu_pack.frame_l3[27]`` to ``u_raster.cur[124]`` on the scan chain
(+0.059 ns). On this netlist the read address logic of ``u_rb_read`` lies at
the south band's west end.

Late column reads
-----------------

On the release 2.0 RTL (late column reads and lane polarity, commit 99099a9)
the adopted flow leaves one gcell edge over capacity before detailed routing,
by one track on Metal4, at (1756.8, 396.0) to (1764.0, 403.2) um. The gcell
lies in the east band, 37 um east of the lower east SRAM and 13 um below its
upper edge. The first global route overflows by 9 tracks and the repairs on
the global routes bring it to 1. The flow was rerun at 4 threads from
synthesis and every trial below was judged at its last global route.

Cause
~~~~~

At y = 403 um, 571 nets cross the east band on a vertical track. 398 of them
are longer than 80 um: the MSA fields going down to the packer's last stage and
the lane feed going up to the lane encoders. Metal4 is at its adjusted capacity
in nearly every gcell column of the band at that height, so the only free
tracks are on Metal2. The TopMetal1 straps two gcell columns to either side
(x 1747 and 1772 um) take Metal2 to Metal4 tracks with their via stacks, so
those columns have less room still.

11 of the 19 nets through the edge are short nets between the cells of the
raster's vertical timing (``vline``, ``v_last``, ``v_hold``, ``v_end`` and the
comparators on the vertical fields of ``u_raster.cur``). These cells lie in
the band from y 344 to 555 um, where the fields that they compare also pass on
their way to the MSA. Seven of these cells stand in the gcell itself, and
their pins leave the router less of Metal2 there. The edge carries 8 nets on
Metal2 and 11 on Metal4, where other columns of the band carry up to 10 on
each. The router's capacity check names the 4 by 4 gcells around it as the
tightest area of the die (107 % of what detailed routing fills with ease).

Fix
~~~

After the last global route the flow reads the congestion report, puts a
placement blockage on every gcell that is over capacity, legalizes, and routes
the touched nets again in an incremental session. It does this for at most
three rounds (``congestion_rounds``) and removes the blockages before the
fillers. Here one round moved cells by 38.7 um in all (5.7 um at most), and
the route after it found no overflow. The placement, the repairs and the
timing at global route are otherwise unchanged.

After an incremental route that finds no overflow, the router still writes the
markers of the route before it into the congestion report. The flow therefore
removes the old markers and the report before each round. Without this
(trial 5) the kept report still listed the cleared edge. The zero was
confirmed on the database of the last global route (``ROUTE_STOP=global``).
An incremental session opened and closed on that database reports any
overflow of the routes it holds. It reports 1 track on the flow before the
change and none on the adopted flow, whose kept report is empty.

Trials
~~~~~~

Overflow in tracks at the first global route and at the last one before
detailed routing, and the worst setup slack at slow at the last global route
(flow report):

==========================================================================  =====  ==========  =========
trial                                                                       first  before DR   setup, ns
==========================================================================  =====  ==========  =========
adopted flow of this record (before)                                        9      1           +0.557
1 vertical timing registers in a region at x 1735 to 1796, y 492 to 613 um  58     46          +0.236
2 as 1, region at y 540 to 720 um, beside the raster's control              14     37          +0.576
3 ``improve_placement`` after the placement's legalization                  29     16          +0.519
4 a free site right of 1,025 cells in 96 um east of the lower east pair     7      4           +0.351
5 cells leave the gcells over capacity after the last global route          9      0           +0.557
6 as 5, old markers removed before each round (adopted)                     9      0           +0.557
==========================================================================  =====  ==========  =========

The two regions moved the rest of the placement by far more than the one
track, as the regions of this record did before. Annealing and padding spread
cells over the whole band and cost setup slack. They also left more edges
over capacity than before. Only the local move of the cells in the over-full
gcell kept the placement and the timing.

Results
~~~~~~~

The figures before the change are those of build ``h1`` above, apart from the
global route. The flow's routed figures are from ``reports/6_final_timing.rpt``.
Sign-off's figures are from ``signoff run signoff/brg_vcore.toml --only
slack,electrical,routing``.

===============================================  ===================  ===================
figure                                           before               after
===============================================  ===================  ===================
global route overflow, first route               9 tracks             9 tracks
global route overflow before detailed routing    1 track              0
setup / hold WNS at the last global route        +0.557 / +0.100 ns   +0.557 / +0.100 ns
detailed route violations                        0                    0
antenna violations                               0                    0
setup WNS at slow / fast, flow                   +0.665 / +3.351 ns   +0.674 / +3.312 ns
hold WNS at slow / fast, flow                    +0.232 / +0.067 ns   +0.223 / +0.063 ns
setup WNS at slow / typical / fast, sign-off     +0.813 / +3.017 /    +0.831 / +2.946 /
                                                 +3.441 ns            +3.392 ns
hold WNS at slow / typical / fast, sign-off      +0.282 / +0.144 /    +0.274 / +0.143 /
                                                 +0.059 ns            +0.058 ns
trunk check                                      PASS                 PASS (100 %)
layout instances                                 39,036               39,033
===============================================  ===================  ===================

``signoff run signoff/brg_vcore.toml -D build=build/brg_vcore --only
slack,electrical,routing`` on the layout with the fix::

   PASS  electrical   19 of 19 items passed, 210 s
   PASS  slack        42 of 42 items passed, 210 s
   PASS  routing      6 of 6 items passed, 265 s
   figures: wire_length_um=2.7186e+06 period_ns=7.407 setup_slack_ns=0.83125 hold_slack_ns=0.058008

The worst paths are those of build ``h1``. Setup at slow runs from
``u_raster.cmd_q[13]`` to ``u_tu_pack.level[5]`` (+0.831 ns). Hold at fast
runs from ``u_tu_pack.frame_l3[27]`` to ``u_raster.cur[124]`` on the scan
chain (+0.058 ns). The typical setup figure is now the path from
``u_rec_fifo.rd_bin[3]`` to ``scan_out[1]``. The trunk check
(``scripts/check_trunks.py``) passes with every trunk on Metal4 and Metal5 at
double width. The figures before the change in the flow's routed rows and in
sign-off were not rerun on this commit. The project's other checks and
sign-off's remaining groups were not run on this layout.

Open and unchecked
------------------

* Global routing still overflows before detailed routing, by 8 tracks on the
  RTL of this commit (``runs/images/r17_congestion_after.png``, from ``make
  congestion-map CONGESTION_MAP=runs/images/r17_congestion_after.png``) and by
  1 track on the RTL with late column reads, which the flow of "Late column
  reads" above now takes to 0. Each edge is over by one track,
  with free tracks next to it. On this commit's RTL three edges lie in the
  east band beside the lower east SRAM (y 274 and 353 um), three beside the
  upper end of the lower pair (y 590 um, x 1742 to 1778 um) and two in the
  south band at x 943 um. 531 nets cross y = 353 um in the east band (385 with
  the release 1.0 flow): 196 from the settings registers (the MSA fields down
  to the last stage, and the Mvid and Nvid fields to the pacer), 162 from the
  last stage up to the lane encoders and 24 from the settings transfer. The
  overflow is on the columns next to the array, two of which lie under
  TopMetal1 straps and have 16 tracks instead of 20. The first global route
  of the adopted flow overflows by 1 track; the 360 buffers of the electrical
  repair on the global routes bring it to 8. The map of the release 1.0 flow
  was drawn from its build by the same script.
* Only the ``slack`` and ``electrical`` groups of the sign-off command ran on
  the adopted layouts. The project's other checks (clock report, scan shift,
  four-state run, gating report, views) and sign-off's IR drop, DRC, LVS and
  equivalence were not run on them.
