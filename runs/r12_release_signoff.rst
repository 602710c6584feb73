r12: full sign-off of the closed layout
=======================================

The closed layout was built from committed files in a clean clone:
``make gds THREADS=8`` at commit 084cf8a, then again at commit b76843f after
the line-end fix of review case R2a, which is folded away at ``STAGE_BYTES``
48. The second synthesis gave a netlist identical to the first (28,197
instances, 5,570 registers), so no later stage ran again. The layout is the
same as the one of r11, to the byte of its DEF.

A first ``make signoff`` on that clone stopped in the project's own checks.
The meet run was built without the window run's module, which the bench had
come to instance (the log's path is given from the build folder)::

   %Error: tb/brg_vcore_tb.sv:1764:17: Dotted reference to instance that refers to missing module/interface: 'window_checks'
   meet: FAIL, see bench/meet/rtl.log

``tests/regress/build_bench.sh`` now builds with ``tb/window_checks.sv``, and
the meet run and its three faulty copies pass. At b76843f, ``make views
check-views signoff-own`` and ``signoff run signoff/brg_vcore.toml -j 8
--record``, run ``release3``, gave::

   PASS  crossings    12 of 12 items passed, 904 s
   PASS  lvs          10 of 10 items passed, 1090 s
   PASS  slack        42 of 42 items passed, 1409 s
   PASS  gatesim      24 of 24 items passed, 2994 s
   PASS  ir           2 of 2 items passed, 3124 s
   PASS  mutants      2 of 2 items passed, 3226 s
           note: survivor 18 (all): rtl/rst_sync.sv:19: u_rst_sync_dsi.test_mode stuck at 1 ...
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS brg_vcore: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================================  ======================  ======================
figure                                   release2 (frozen)       release3 (closed)
=======================================  ======================  ======================
setup WNS, func, slow                    +0.107 ns               +0.596 ns
hold WNS, fast (func and shift)          +0.090 ns               +0.047 ns
synthesized cells (sign-off count)       26,856                  28,189
placed cells                             36,330                  38,067
utilization after routing                59.4%                   60.1%
IR drop, worst rail                      0.74 mV                 1.90 mV
power on the workload                    27.57 mW                28.03 mW
lines / branches covered                 98.5% / 96.6%           98.6% / 96.3%
mutants caught, all / control            93.3% / 85.0%           96.7% / 100%
clock trunks on Metal4/Metal5, 2x        99.2%                   100%
global route overflow before routing     5,661 tracks            13 tracks
own checks                               trunks fail             all pass, start
                                                                 utilization open
=======================================  ======================  ======================

The project's own checks on this layout: clock report PASS (``lclk`` 2.170 ns
to flops and 1.927 ns to ``B_CLK``, ``dsi_byteclk`` 1.821 and 1.707 ns,
54.9 ps clock-pin slew at typical), trunks PASS (43.5 mm, all on Metal4 and
Metal5 at double width), scan shift PASS (8 chains, 5,570 flops), four-state
PASS, gating report PASS (63.4% of registers gated), floorplan check OPEN on
the listed start utilization (53.3%), placed check and pin order PASS, views
PASS with all ten broken copies caught, meet run PASS with its three faults
caught.

The hold margin at the fast corner is +0.047 ns, from
``u_tu_pack.move_l1[10]`` to ``u_tu_pack.move_l2[5]``. The run took about 64
minutes on eight threads beside other work. The full frame (r10) and the
regression at ``STAGE_BYTES`` 24 to 27 and 48 ran on the RTL of this commit,
outside this run. ``make ci`` in a clean clone of commit 1717076, with two
layout threads and four bench threads on a loaded machine, passed in 38
minutes. ``bash .ci/run`` in a clean clone of commit 7a9634e, with its usual
four layout and eight bench threads on an otherwise idle machine, passed in
24 minutes, the layout part in about 5 and the bench with its mutants in the
rest.

Each synchronizer entry of the configuration names only the crossing clear of
its own end under ``gated_by``. The check sees a wrong clear: a copy of the
configuration in which the level synchronizers of the ring named the link end
of their pair instead, run with ``--only crossings`` on the frozen layout of
r07, failed with::

   FAIL  crossings    11 of 12 items passed, 40 s
         fail synchroniser/u_raster.locked: ... logic between stage 1 (u_link_level_sync.stage[1]) and
         u_link_level_sync.stage[3] takes u_xing_link_ring_at_ring.clr (a clear or an enable goes under gated_by)

and the configuration as committed passed 12 of 12 there and in ``release3``.
