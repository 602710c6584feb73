Runs
====

Each row is a run that decided something. Setup and hold are the worst
slack of any clock at the slow corner with the late and early derates (hold
the worse of slow and fast), from the flow's own reports unless the row says
sign-off. Overflow is the global router's last figure, DRC the detailed
router's count. Area is the core.

=====  ==========================  ===========  ============  =====  ==============  ===  ==========
run    stage reached               setup WNS    hold WNS      TNS    GR overflow     DRC  core
=====  ==========================  ===========  ============  =====  ==============  ===  ==========
r01    synthesis, STAGE_BYTES      --           --            --     --              --   --
       24, 32 and 48
r02    bench on the RTL            --           --            --     --              --   --
r03    GDS, STAGE_BYTES 32         +0.606 ns    +0.091 ns     0      6,481 tracks    0    2.363 mm2
r04    full sign-off of r03        fail         fail (shift)  --     --              --   2.363 mm2
r05    GDS, STAGE_BYTES 48,        +0.107 ns    +0.090 ns     0      congested at    0    2.394 mm2
       flow fixes (sign-off)                                         channel mouths
r06    RTL freeze                  --           --            --     --              --   2.394 mm2
r07    full sign-off, frozen       +0.107 ns    +0.090 ns     0      --              0    2.394 mm2
       layout: SIGNOFF PASS
       (release2)
r08    column reads: bench at      --           --            --     --              --   --
       24 and 48, synthesis
r09    GDS, macros paired by word  +0.593 ns    +0.070 ns     0      906 tracks,     0    2.394 mm2
       bits, trunk ends drawn      (sign-off)   (sign-off)           1,169 before
                                                                     detailed
                                                                     routing
r10    full 1920x1200 frame on     --           --            --     --              --   --
       the RTL (bench)
r11    GDS, column-read netlist,   +0.596 ns    +0.047 ns     0      12 tracks, 13   0    2.394 mm2
       SRAM halo four rows,        (sign-off)   (sign-off)           before
       two-cut rail stacks,                                          detailed
       trunk taper repair                                            routing
r12    full sign-off, closed       +0.596 ns    +0.047 ns     0      13 tracks       0    2.394 mm2
       layout: SIGNOFF PASS
       (release3)
r13    read budget on the RTL      --           --            --     --              --   --
       (bench), open
r14    IR drop of release 1.0 at   --           --            --     --              --   --
       400 and 800 um feeds
r15    ECO stage of release 1.1    +0.541 ns    +0.046 ns     0      --              0    2.394 mm2
       on the r12 layout           (sign-off)   (sign-off)
r16    release 1.0 and 1.1 from    +0.541 ns    +0.046 ns     0      13 tracks       0    2.394 mm2
       one make signoff, both      (1.1, sign-  (1.1, sign-          (1.0, kept by
       SIGNOFF PASS                off)         off)                 1.1)
r17    GDS, release 2.0 RTL,       +0.831 ns    +0.058 ns     0      0 before        0    2.394 mm2
       packer's last stage in a    (sign-off)   (sign-off)           detailed
       region, cells moved out                                       routing (65 on
       of the last crowded gcell                                     the release
                                                                     1.0 flow)
r18    late column reads: model,   --           --            --     --              --   --
       bench, read budget 7 to 8
r19    release 2.0 from one        +0.831 ns    +0.058 ns     0      0 before        0    2.394 mm2
       make signoff: SIGNOFF       (sign-off)   (sign-off)           detailed
       PASS                                                          routing
r20    routing, STAGE_BYTES 24:    +0.275 ns    +0.060 ns     0      259 tracks      0    2.394 mm2
       failed on 2 tapered trunk                                     before
       nets; lclk insertion                                          detailed
       2.932 ns (48 beside it:                                       routing (1 at
       routed, +0.557 ns)                                            48)
r21    GDS, registers hung on a    +0.745 ns    +0.053 ns     0      4 gcells        0    2.394 mm2
       leaf on their side of the   (sign-off)   (sign-off)           before
       macros: clock-pin slew                                        detailed
       55.6 ps (sign-off)                                            routing
r22    GDS, release 2.1 netlist:   +0.587 ns    +0.054 ns     0      7 first, 0      0    2.394 mm2
       shared tie cells, 24-byte   (sign-off)   (sign-off)           before
       window, high synthesis                                        detailed
       effort, density 0.5;                                          routing (891
       start utilization 51.7%                                       first at 0.6)
r23    release 2.1 from one        +0.587 ns    +0.054 ns     0      0 before        0    2.394 mm2
       make signoff: SIGNOFF       (sign-off)   (sign-off)           detailed
       PASS                                                          routing
r24    global route, release 3.0   +0.735 ns    --            --     4,446 first at  --   2.394 mm2
       netlist at 52.7% start      (after the                        60 um; 2 to 5
       utilization; gap and        tree)                             before
       channel trials, not routed                                    detailed
                                                                     routing at 80
                                                                     / 116 um
r25    80 / 116 um array in the    +0.579 ns    --            --     10, 5 and       --   2.394 mm2
       flow, not adopted;          (after the                        3,299 before
       detailed routing stops      tree, draw                        detailed
       on the trunk ends of SRAM   1)                                routing, draws
       clock nets with three pins                                    1 to 3
r26    memory test's pick in a     +0.598 ns    --            --     618 and 1,531   --   2.394 mm2
       tree (stayed, r27), bench   (after the                        (tree), 6
       compile split, CI in        tree)                             (flat) at 80 /
       three sign-off jobs                                           116 um
r27    compare by channel, 80 /    +0.262 ns    +0.111 ns     --     0, 0 and 0      0    2.394 mm2
       116 um array, tie cells,    (last GR,                         before
       packer region, routing      draw 1)                           detailed
       margins, trunk ends                                           routing, draws
                                                                     1 to 3
r28    release 3.0 from one make   +0.796 ns    +0.069 ns     0      0 before        0    2.394 mm2
       signoff: open, faults       (sign-off)   (sign-off)           detailed
       unfinished                                                    routing
r29    release 3.1, three RTL      +0.887 ns    +0.053 ns     0      0 before        0    2.394 mm2
       faults mended, draw 2,      (sign-off)   (sign-off)           detailed
       one make signoff: SIGNOFF                                     routing (4 on
       PASS                                                          draw 1)
r30    release 3.2, two RTL        +0.587 ns    +0.106 ns     0      0 before        0    2.394 mm2
       faults mended, draw 2,      (sign-off)   (sign-off)           detailed
       one make signoff: SIGNOFF                                     routing, draws
       PASS                                                          1 to 3
=====  ==========================  ===========  ============  =====  ==============  ===  ==========

Releases
--------

Each release is the commit named below, and its figures are those of the
named sign-off run.

=======  ==============================================================================  ========================  ============
release  commit                                                                          sign-off run              verdict
=======  ==============================================================================  ========================  ============
1.0      e10f746 (figures from the layout of b76843f, whose layout inputs are the same)  ``release3`` (r12)        SIGNOFF PASS
1.0      9e6bedd (built again beside 1.1, the same DEF as ``release3``)                  ``brg_vcore`` (r16)       SIGNOFF PASS
1.1      9e6bedd (release 1.0 with the lane polarity ECO)                                ``brg_vcore_eco1`` (r16)  SIGNOFF PASS
2.0      e64c262 (lane polarity in the RTL, late column reads, new layout)                ``brg_vcore`` (r19)       SIGNOFF PASS
2.1      fe33476 (area recovery: shared tie cells, 24-byte window, new layout)           ``brg_vcore`` (r23)       SIGNOFF PASS
3.0      57b662a (memory self-test, wider SRAM array, new layout)                        ``brg_vcore`` (r28)       open
3.1      a744552 (release 3.0 with three RTL faults mended, new layout)                  ``brg_vcore`` (r29)       SIGNOFF PASS
3.2      7b6aa87 (release 3.1 with two RTL faults mended, new layout)                    ``brg_vcore`` (r30)       SIGNOFF PASS
=======  ==============================================================================  ========================  ============

Records
-------

* ``r01_stage_bytes.rst``: cell counts and the choice of ``STAGE_BYTES``.
* ``r02_bench_vbid.rst``: the first bench run on the RTL.
* ``r03_first_layout.rst``: the first pass to GDS.
* ``r04_first_signoff.rst``: the first full sign-off run and the faults it found.
* ``r05_flow_fixes.rst``: the flow fixes for those faults.
* ``r06_rtl_freeze.rst``: RTL freeze and the fixed outline.
* ``r07_release_signoff.rst``: the full sign-off of the frozen layout.
* ``r08_column_reads.rst``: column reads, so the staging window is ``STAGE_BYTES``.
* ``r09_trunks_channels.rst``: the clock trunks, the channel congestion and the clock stage across a
  macro row.
* ``r10_full_frame.rst``: one whole frame at 60 Hz timing on two lanes.
* ``r11_overflow.rst``: global-routing overflow of the column-read netlist, the SRAM halo, the grid's
  via stacks and the repair of tapered trunks.
* ``r12_release_signoff.rst``: the full sign-off of the closed layout.
* ``r13_read_budget.rst``: link clocks from each buffer read address to its first byte on the lanes.
* ``r14_ir_feed.rst``: static IR drop with the chip's TopMetal2 straps every 400 and 800 um.
* ``r15_eco_lane_polarity.rst``: the lane polarity ECO of release 1.1 on the routed release 1.0 block.
* ``r16_release_1_1.rst``: release 1.0 and release 1.1 signed off from one clean ``make signoff``.
* ``r17_overflow.rst``: global-routing overflow of the release 2.0 netlist, the packer's last stage and
  the last crowded gcell.
* ``r18_read_budget_rtl.rst``: late column reads, the model's figures and the read budget in every run.
* ``r19_release_2_0.rst``: release 2.0 signed off from one clean ``make signoff``.
* ``r20_stage_window.rst``: the staging window at 24 bytes: the model's bytes kept, the bench and read
  budget at 24, 32 and 48, synthesis, floorplan, placement and clock tree at 48 and 24, and the mutants.
* ``r21_clock_slew.rst``: the clock-pin slew of release 2.0 and the register hung on a leaf across a macro row.
* ``r22_area_recovery.rst``: the area levers to the 52% start utilization, the setup repair's cost, and the
  placement density and full global route that the smaller netlist needed.
* ``r23_release_2_1.rst``: release 2.1 signed off from one clean ``make signoff``.
* ``r24_release_3_0_layout.rst``: the release 3.0 netlist to the first global route: crossings, scan enable
  and chain limit, synthesis for area, BIST clocks on the ``B_CLK`` leaf, capture flops at their pins, and the
  column gap and channel trials counted from the router's guides.
* ``r25_release_3_0_array.rst``: the 80 um gap and 116 um channels tried in the flow and not adopted, the
  east-edge, tie cell and insertion delay trials on three draws, the column gap overflow of the memory test's
  compare, and the stop in the trunk drawing.
* ``r26_mbist_pick_and_bench_build.rst``: the memory test's pick of the first failing word in a tree
  along the array, which the global route did not favour, the bench built as one process a run, and CI time.
* ``r27_release_3_0_closure.rst``: the memory test's compare kept by array channel, the adopted array, tie
  cells, packer region and routing margins over three placement draws, and the trunk ends of SRAM leaf nets
  with three pins.
* ``r28_release_3_0.rst``: release 3.0 from one make signoff.
* ``r29_release_3_1.rst``: release 3.1, the error counts, the rows after ``rst_dsi_n`` and the MSA in the
  hold mended, laid out on placement draw 2 with a routed hold margin of 0.15 ns, signed off from one
  clean ``make signoff``.
* ``r30_release_3_2.rst``: release 3.2, the BS that took the place of a VB-ID and the words of discarded
  records mended, laid out on placement draw 2, signed off from one clean ``make signoff``.
