r11: global-routing overflow of the column-read netlist
======================================================

The column reads give each of the eight SRAMs its own read address, and the
lane encoders, lane merger, event counters and ring node gained clock gates.
Synthesis now gives 28,197 instances and 5,570 registers (26,864 and 5,518
before). The outline is unchanged. The flow of r09 was rerun on this netlist
from synthesis at 6 threads (build ``base``), and every fix below was judged
at global route before detailed routing was let run. The adopted flow was
then rerun from the floorplan at 3 threads (build ``brg_vcore``). Overflow is counted, as
in r09, against the flow's 30 % layer adjustment.

The r09 flow on the new netlist
-------------------------------

The first global route overflowed by 2,007 tracks (Metal5 1,082, Metal3 865)
and the last one before detailed routing by 2,072. The congestion map
(``runs/images/r11_congestion_before.png``) is red at both ends of the upper
channel and on both sides of the column gap there, with the worst gcell at
133 %. The upper channel holds bits [63:0], the write data and the capture
flops of both banks, and the placer put raster logic into its east end, so
its mouths carried the traffic of both. To relieve the congestion the global
router dropped the trunk rule of 92 clock nets (``clknet_3_0__f_lclk`` among
them). The trunk check failed with 3 problems, and sign-off hold failed at
fast by 8 ps (``u_rb_write.acc[83]`` to ``u_rb_write.a_din[83]``).

Causes and fixes
----------------

*Pin access at the SRAM edges.* As in the r09 trials, rows of cells along the
SRAM edges put their pins where the read data, the write data and the
per-macro read addresses must reach the SRAM pins on Metal2. The halo is now
four rows (15.12 um). Three rows left 64 tracks and five rows squeezed the
channels to 22 um and overflowed by 355.

*Via stacks of the grid.* Every rail was joined to every TopMetal1 strap of
its net by a stack as wide as the strap, ten cuts a level. The stacks took
4 um of Metal2 to Metal4 at every rail under every strap, half the vertical
tracks of the gcells at the strap, and the vertical hot spots beside the
macros all lay in those gcells. The stacks now have two cuts a level, the via
resistance that *Plan of brg_vcore*, "Power grid", already assumes in its
drop budget (42 ohm a stack).
The overflow before detailed routing fell from 62 to 24 tracks with the
three-row halo and from 31 to 15 with the four-row one.

*Trunks along the SRAM edges.* With the rows gone the router runs trunks on
the first Metal5 track outside an SRAM edge and drops to Metal4 there, within
the trunk spacing of the macro's blockage, and writes that piece as taper
(0.15 to 0.26 um on Metal4 or Metal5, which the trunk check counts). Routing
the trunks first changed nothing. The flow now keeps both trunk layers out of
a 0.56 um strip along each long SRAM edge while routing, and after detailed
routing it finds every trunk piece that is tapered on Metal4 or Metal5 or runs
over 2 um below them, routes that net again with a 0.5 um keep-out over the
piece (a trunk end into an SRAM clock pin or a clock port is drawn again), and
stops the stage if any is left after six rounds. The other tapers were
beside the Metal5 landings of the grid's via stacks. In the final build 25
nets were routed again in the first round, 6 in the second and none was left
in the third. The drawn trunk ends now stand 1.3 um outside the SRAMs, clear
of the strip by the trunk spacing.

*Timing weight of the global routes.* What is left lies where the south band
meets the east band below the lower array (x 1,690 to 1,720 um, y 215 to
280 um), with ``u_raster.cur`` and the capture flop outputs on every edge.
About 40 ``u_raster.cur`` registers sit at the east mouth of the lower
channel and drive logic in the south band, and 123 loads of the capture
flops, the bank select, lie in the south band too, so this traffic turns
round that corner. Global routes are no longer weighted by slack, so these
critical nets may take a longer way. This took the first route from 17 to 12
tracks and the last one from 15 to 13.

Trials
------

Overflow in tracks at the first global route and at the last one before
detailed routing (-- where the run was stopped earlier). B is the four-row
halo with trunk strips and two-cut stacks, C the adopted flow with strips
along the pin edges only:

===========================================================  ========  ==========
trial                                                        first     before DR
===========================================================  ========  ==========
r09 flow (build ``base``)                                    2,007     2,072
halo two rows                                                266       341
halo three rows                                              68        64
halo three rows, routability-driven placement                342       298
halo three rows, placement density 0.55                      189       191
halo three rows, placement density 0.50                      117       96
halo three rows, trunk strips and taper repair               67        62
halo four rows, trunk strips                                 54        31
halo three rows, trunk strips, two-cut stacks                26        24
B                                                            17        15
halo five rows, trunk strips, two-cut stacks                 355       --
B, routability-driven placement                              50        37
B, placement density 0.65                                    58        47
B, placement stopped at 5 % density overflow                 230       161
B, four more cell-free rows along the array's top and        24        26
bottom
B, density cap of 40 % at the macro corners                  309       171
B, cell-free 120 um squares at the array corners             703       309
B, two sites of padding for the cells in overflowing         17        20
gcells, global route only
B, global routes without slack weight (adopted)              12        13
C                                                            10        11
C, halo beside the macro ends 9.6 um                         53        43
C or adopted, placement seeds 2 to 5                         15 to 76  14 to 32
adopted, then incremental routability-driven placement (1)   15        8
as above, aiming at 90 % of the routing capacity             24        14
===========================================================  ========  ==========

(1) Routed setup slack +0.400 ns and hold slack +0.039 ns in the flow,
against +0.522 ns and +0.062 ns of the adopted flow. Its gain of 5 tracks is
within the spread of the draws above, and the stricter variant lost it, so
it was not adopted.

The placer treated the 40 % density cap as a full blockage, as in r09. Every
change to the placement moved the overflow by more than what was left, in
either direction. Strips along the pin edges alone saved 2 tracks, but the
trunks along the outer SRAM edges then needed all six repair rounds, so the
strips stay on both long edges.

Results
-------

=============================================  =======================  =======================
figure                                         r09 flow, new netlist    r11
=============================================  =======================  =======================
global route overflow, first route             2,007 tracks             12 tracks
global route overflow before detailed routing  2,072 tracks             13 tracks
trunk nets whose rule the router dropped       92                       0
trunk check                                    FAIL, 3 problems         PASS
detailed route violations                      0                        0
antenna violations                             0                        0
setup WNS at slow, sign-off                    +0.347 ns                +0.596 ns
hold WNS, sign-off (fast)                      -0.008 ns                +0.047 ns
setup WNS at slow, flow                        +0.218 ns                +0.523 ns
hold WNS, flow                                 +0.056 ns                +0.062 ns
insertion delay lclk, flops / SRAMs            2.046 / 1.866 ns         2.170 / 1.927 ns
insertion delay dsi_byteclk, flops / SRAMs     1.834 / 1.577 ns         1.821 / 1.707 ns
clock-pin slew at typical                      60.3 ps                  54.9 ps
static drop at slow, flow (default activity)   29.9 / 37.1 mV           34.7 / 41.0 mV
=============================================  =======================  =======================

``signoff run signoff/brg_vcore.toml -D build=build/brg_vcore --only
slack,electrical``::

   PASS  electrical   19 of 19 items passed, 218 s
   PASS  slack        42 of 42 items passed, 219 s
   figures: period_ns=7.407 setup_slack_ns=0.59642 hold_slack_ns=0.046827

The worst setup path at slow runs from ``u_raster.cur[69]`` to
``u_raster.step_const[139]`` (+0.596 ns), then the packer's rotator
(``u_tu_pack.move_l3[11]`` to ``u_tu_pack.rot[124]``, +0.629 ns) and the SRAM
read into ``u_rb_read.g_bank[1].g_column[3].capture[31]`` (+0.640 ns). The worst
hold path at fast is ``u_tu_pack.move_l1[10]`` to ``u_tu_pack.move_l2[5]``
(+0.047 ns), in both modes. The packer's take decision does not bind: in the
flow's timing of the final database its worst path into ``u_rb_read`` runs
from ``u_tu_pack.tu_len[1]`` to ``u_rb_read.done_q`` with +0.691 ns, and into
the window level from ``u_tu_pack.tu_len[1]`` to ``u_tu_pack.level[5]`` with
+0.675 ns.

Trunk length by layer and width (``scripts/check_trunks.py``)::

   lclk          27001.3 um of trunk,  27001.3 um on Metal4/Metal5 at double width (100.00 %), 90.8 um of pin access
   dsi_byteclk   14477.7 um of trunk,  14477.7 um on Metal4/Metal5 at double width (100.00 %), 56.3 um of pin access
   rclk           1992.1 um of trunk,   1992.1 um on Metal4/Metal5 at double width (100.00 %), 8.5 um of pin access
   trunks: PASS

Insertion delay at the slow corner with the derates (``scripts/clock_report.tcl``)::

   clock        sinks   count   min_ns  mean_ns   max_ns
   lclk         flops    2955    1.857    1.972    2.170
   lclk         macros      8    1.851    1.881    1.927
   dsi_byteclk  flops    1907    1.622    1.702    1.821
   dsi_byteclk  macros      8    1.597    1.671    1.707
   clock report: PASS

``B_CLK`` runs from 1.851 to 1.927 ns and ``A_CLK`` from 1.597 to 1.707 ns.
The scan shift run (8 chains, 5,570 flops) and the four-state run pass on
the final netlist, and so do the layout check variants, the trunk check
variants and the gating report (63.4 % of registers gated).

Open and unchecked
------------------

* Global routing still overflows by 13 tracks before detailed routing
  (``runs/images/r11_congestion_after.png``): 10 in the corner below the lower
  array named above, 1 at the west mouth of the upper channel (a gcell that a
  Metal5 strap and the macro's blockage leave 8 tracks) and 2 east of the
  upper array's top corner. Every edge has free tracks and detailed routing
  ends with 0 violations. The corner needs less traffic round it, from the
  raster registers at the channel mouth and the bank select in the south
  band, which the placement did not give in any trial.
* ``make check-placed`` fails the floorplan's starting utilization: 53.3 % of
  the frozen core against 51 to 53 %, from the larger netlist. The build
  ``base`` of the r09 flow fails it alike. The placed check and the pin order
  pass.
* The two-cut stacks raise the flow's drop with default activity by about
  4 mV. Sign-off's IR drop with the workload's activity was not run, nor DRC,
  LVS and the other groups of the sign-off command. Only the slack and
  electrical groups, the clock report, the trunk check, the scan shift and
  four-state runs were run on this build.
