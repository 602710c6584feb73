r23: release 2.1 from one make signoff
======================================

A clean clone of commit fe33476 ran ``make signoff THREADS=8
SIGNOFF_THREADS=7 SIGNOFF_RECORD=--record`` once. It built the release 2.1
layout from its RTL, constraints and scripts to GDS (the same DEF as the
build of the same flow in the working tree, md5 414dd025), its views with
their read-back check, and the project's own checks, and then ran the
sign-off command on ``signoff/brg_vcore.toml``. Synthesis and layout took 2
minutes, the views and the project's checks 29, and the sign-off run 66, with
a CI run and a proof run beside it for part of the time.

Own checks: clock report (PASS, ``lclk`` 2.297 ns to flops, worst clock-pin
slew 64.2 ps at typical), trunks (100% of 37.2 mm on Metal4 and Metal5 at
double width), the last global route (0 tracks), scan shift (8 chains, 5,508
flops), four-state run, gating report (61.0%), the floorplan check (PASS,
start utilization 51.7%, tie cells within fanout and reach), pin order, the
meet run with its three faults, the read budget (PASS, within 8 link clocks
in every run, the extra-stage copy caught), the gate equivalence of
``lane_enc``, ``lane_merge``, both ``evt_count`` and ``ring_node`` with their
faulty copies refuted, the polarity run and its faulty designs, ``rst_dsi``
against the bypassed DSI reset synchronizer, and the overflow check's
variants.

Run ``brg_vcore``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 1055 s
   PASS  lvs          10 of 10 items passed, 1207 s
   PASS  routing      6 of 6 items passed, 2190 s
   PASS  drc          3 of 3 items passed, 2886 s
   PASS  bench        17 of 17 items passed, 3337 s
   PASS  slack        42 of 42 items passed, 3375 s
   PASS  gatesim      24 of 24 items passed, 3446 s
   PASS  mutants      2 of 2 items passed, 3696 s
   PASS  ir           2 of 2 items passed, 3949 s
   SIGNOFF PASS brg_vcore: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==================  ==================
figure                          release 2.0 (r19)   release 2.1
==============================  ==================  ==================
setup WNS, func, slow           +0.831 ns           +0.587 ns
hold WNS, fast, func and shift  +0.058 ns           +0.054 ns
static IR drop                  1.41 mV             1.44 mV
power, workload, slow           28.16 mW            28.38 mW
synthesized cells               28,763              25,698
layout cells, without fillers   39,025              35,196
cell area, without fillers      688,797 um2         652,489 um2
wire length                     2.72 m              2.69 m
clock-pin slew, typical         100.9 ps            62.7 ps
coverage, lines / branches      98.6% / 96.3%       98.6% / 96.3%
mutants, all / control          93.3% / 95.0%       100.0% / 95.0%
==============================  ==================  ==================

Worst paths
-----------

The worst setup path at slow runs from ``B_DOUT[15]`` of
``u_rb_mem.u_bank1_m2`` to ``u_rb_read.g_bank[1].g_column[2].capture[15]``
(+0.587 ns). The SRAM's clock arrives at 1.766 ns, its access takes 5.958
ns, and a buffer that the repairs put at the west end of the lower bank's
channel (``max_cap16782``, 82.7 fF) drives the capture flop, which stands in
the south band at (472.8, 249.5) um. In release 2.0 that flop stood in the
channel at (519.8, 438.5) um beside the SRAM's pin. The routability-driven
placement at a density of 0.5 (run r22) moved it out of the swollen channel.
The packer's read decision follows, from ``u_tu_pack.tu_len[5]`` to
``u_rb_read.words_left[8]`` (+0.611 ns), the flow's own worst path. The
raster's command path, the worst of release 2.0, is not among the 25 paths
of the report. The worst hold path at
fast runs from ``u_link_cfg_xfer.dst_data[169]`` to ``u_raster.cur[169]``
(+0.054 ns) in both modes. The worst data slew is 0.772 ns (at most 1.0),
and one driver sits at the fanout limit of 8.

One trial tried to win the margin back. Global placement held the 256 cells
on the SRAMs' read data pins in the channel that each SRAM's outputs face
(a region for each SRAM). The first global route then overflowed by 1,778
tracks after the congestion rounds, setup after the clock tree reached only
+0.115 ns, and the SRAM tie cells were pushed up to 230 um from their pins,
which the floorplan check failed. It was dropped, and the SRAM read stays
the worst path.

Mutants and equivalence
-----------------------

The draw at 24 bytes leaves one survivor::

   survivor 110 (control): rtl/pkt_parse.sv:386: 'last0 > 18'd7' stuck at 1, in the logic of u_pkt_parse.loop_keep

It stays listed as argued equivalent, since its proof stayed undecided
(*Verification plan*, "Gate equivalence"). The ``rtl`` check passed with 12
of 19,166 compare points (``u_rb_read.b_addr_q[3]``, ``b_addr_q[5]``,
``rd_column[0]`` and nine more) resting on 20,000 random cycles rather than a
full proof, as its note says.

Not run in this ``make signoff``: the full frame (run r18 on the RTL of
release 2.0; the window size changes no symbol, run r20), the IR drop at
coarser feeds (``make ir-feed``), and the bounded attempts of the gate
equivalence, which came in after fe33476. These ran in one ``make
gate-equivalence THREADS=3`` on the tree after it (1,203 s): the five units
proved again, every faulty copy refuted, and ``tu_pack`` at 24 bytes and the
``loop_keep`` mutant undecided at the 1,200 s bound.
