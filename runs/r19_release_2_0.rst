r19: release 2.0 from one make signoff
======================================

A clean clone of commit e64c262 ran ``make signoff THREADS=8
SIGNOFF_THREADS=7 SIGNOFF_RECORD=--record`` once. It built the release 2.0
layout from its RTL, constraints and scripts to GDS (the same DEF as a build
of the same commit in the working tree), its views with their read-back
check, and the project's own checks, and then ran the sign-off command on
``signoff/brg_vcore.toml``. The build and the checks took 48
minutes and the sign-off run 105 minutes, beside CI runs of the same
code.

Own checks: clock report (PASS, ``lclk`` 1.970 ns to flops, worst clock-pin
slew 98.6 ps at typical), trunks (100% of 36.4 mm on Metal4 and Metal5 at
double width), scan shift (8 chains, 5,724 flops), four-state run, gating
report (62.1%), the floorplan check (OPEN, start utilization 53.8% listed),
pin order, the meet run with its three faults, the read budget (PASS, 7 to 8
in every run, the extra-stage copy caught), the gate equivalence of
``lane_enc``, ``lane_merge``, both ``evt_count`` and ``ring_node`` with
their faulty copies refuted, the polarity run against release 1.0 and its
seven faulty designs, and ``rst_dsi`` against the bypassed DSI reset
synchronizer.

Run ``brg_vcore``::

   PASS  slack        42 of 42 items passed, 2518 s
   PASS  drc          3 of 3 items passed, 4315 s
   PASS  bench        17 of 17 items passed, 4450 s
   PASS  mutants      2 of 2 items passed, 5902 s
   PASS  gatesim      24 of 24 items passed, 5971 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS brg_vcore: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==================  ==================
figure                          release 1.0 (r16)   release 2.0
==============================  ==================  ==================
setup WNS, func, slow           +0.596 ns           +0.831 ns
hold WNS, fast, func and shift  +0.047 ns           +0.058 ns
static IR drop                  1.90 mV             1.41 mV
power, workload, slow           28.03 mW            28.16 mW
synthesized cells               28,189              28,763
clock-pin slew, typical         52.7 ps             100.9 ps
coverage, lines / branches      98.6% / 96.3%       98.6% / 96.3%
mutants, all / control          96.7% / 100.0%      93.3% / 95.0%
==============================  ==================  ==================

Worst paths
-----------

In release 1.0 the worst setup path at slow ran from ``u_raster.cur[69]``
to ``u_raster.step_const[139]`` (+0.596 ns), and the worst hold path at fast
from ``u_tu_pack.move_l1[10]`` to ``u_tu_pack.move_l2[5]`` (+0.047 ns) (r11).
In release 2.0 the worst setup path at slow runs from ``u_raster.cmd_q[13]``
to ``u_tu_pack.level[5]`` (+0.831 ns). It is the raster's command through
the need of the newest plan into the read decision, the look-ahead that the
late reads added; the next ones end at ``u_rb_read.rd_column[0]`` (+0.874
ns) and ``u_tu_pack.level[4]`` (+0.875 ns). The release 1.0 path into the
pixel pacer is not among the 25 paths of the report. The worst hold path at
fast runs from ``u_tu_pack.frame_l3[27]`` to the scan input of
``u_raster.cur[124]`` (+0.058 ns), a link of a scan chain, in both modes.

Mutants
-------

The draw of release 2.0 leaves three survivors, the same three as in CI::

   survivor 1 (all): rtl/tu_pack.sv:427: u_tu_pack.move_l3[7] stuck at 1 in 'p < int'(move_l3.level)'
   survivor 25 (all): rtl/tu_pack.sv:513: u_tu_pack.win[226] stuck at 0
   survivor 110 (control): rtl/pkt_parse.sv:386: 'last0 > 18'd7' stuck at 1, in the logic of u_pkt_parse.loop_keep

The late reads keep at most 16 bytes in the 48-byte staging window, so the
first two act on a mask and a window byte that no run can reach, and the
third loads a checksum state that nothing reads (*Verification plan*,
"Sign-off checks"). No test was written for them, and they stay listed.

The layout is pictured in the README, and the congestion maps of the
placement trials are in run r17. Not run in this ``make signoff``: the full
frame (run r18 on the same RTL) and the IR drop at coarser feeds (``make
ir-feed``).
