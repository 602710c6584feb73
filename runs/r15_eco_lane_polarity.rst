r15: the lane polarity ECO on the routed release 1.0 block
==========================================================

Release 1.1 adds ``LANE_POLARITY`` as an ECO (*Plan of brg_vcore*, "Release
1.1 ECO"). ``make eco`` applies ``eco/lane_polarity/rtl.patch`` to a copy of
the RTL, synthesizes the copy (28,254 instances, 5,618 registers against
28,197 and 5,570), reads the 48 added registers from both netlists and runs
``flow/eco_lane_polarity.tcl`` on the final database of release 1.0, then the
final stage and the GDS merge. The whole ECO build takes under a minute at 8
threads. Every trial below started from the same release database, built from
committed files (the layout of r12), and was judged by the final stage's
timing report and by sign-off runs of the ECO configuration with ``--only``.

The first complete trial met setup but missed hold, and its sign-off runs
found four more faults:

* Hold of -0.355 ns (slow corner, shift and functional mode) on the chain
  link from ``u_tu_pack.frame_l2[26]`` to ``u_tu_pack.frame_l1[27]``, two new
  flops whose clock leaves were 1.07 ns apart in latency. The nearest leaf
  with room had been taken regardless of its depth in the tree.
* Six hold buffers of the released chains left without a load. The new flop
  had been tied to the previous flop's output, past the buffers that held
  the link.
* Nine released reset nets at 9 loads, one over the fanout limit, and
  ``ring_in_valid`` feeding new logic ahead of its input buffer (sign-off
  ``electrical``, ``port_buffers``).
* A typical-corner clock-pin slew of 151.9 ps against 150 ps at
  ``u_raster.cmd_q[16]``, which legalization had moved 258 um from its
  neighbours and whose leaf lay far from it (sign-off ``clocks``).
* Scan enable leaves up to 313 um from their new flops, against the flow's
  leaf span of 120 um (review case P3).

A hold repair in the same session as the edits also put 9 buffers on the
handshake paths into ``dst_data[226..229]``, which the constraints exempt
from hold, because the constraints had been read before those registers
existed.

The stage now taps every released signal from the net of its buffer tree
nearest to the new load that has room, never from a port's own net. It hangs
each new flop on a leaf of its neighbours' tree depth within 60 um, gives it
a new ``sg13g2_buf_4`` scan enable leaf where no leaf with room lies within
120 um (7 of them), and links it into the chain behind the released link's
hold buffers. It reads the constraints again before the hold repair, and
repairs hold on the new and changed nets only. A further trial that let the
buffering reach changed released nets split a released reset net and cost a
released flop 0.23 ns of recovery (sign-off setup +0.369 ns), so buffering
is limited to the new nets.

==========================================  ================  ================
figure                                      release 1.0       ECO
==========================================  ================  ================
setup WNS, func, slow (sign-off)            +0.596 ns         +0.541 ns
hold WNS, fast, func and shift (sign-off)   +0.047 ns         +0.046 ns
lclk setup / hold WNS (final stage report)  +0.523 / +0.071   +0.523 / +0.070
cells added (sign-off ``frozen``)           --                331
cells moved, removed, resized               --                0, 0, 0
nets rerouted (sign-off ``frozen``)         --                766
clock trunks on Metal4/Metal5               100% of 43.5 mm   100% of 43.5 mm
lclk insertion delay to flops, max          2.170 ns          2.172 ns
scan chains, flops                          8, 5,570          8, 5,618
==========================================  ================  ================

.. image:: images/r15_eco_cells.png
   :width: 640

The picture (``make runs/images/r15_eco_cells.png``) marks the 331 added
cells over the SRAMs: registers in orange, the other cells in white. The
inverting gates line the east edge beside the ``edp_sym`` registers, the
ring decode and the ring registers sit at the north edge, and the polarity
pipeline follows the packer and the raster.

The worst setup path is the recovery check of the link reset into
``u_tu_pack.frame_l3[11]`` through the reset leaf ``load_slew9268``, which
took a new frame register and now drives six loads (+0.676 ns before, +0.541
ns after). The sign-off run ``eco_try6`` on the final trial passed all 20
groups that it ran: lock, design, frozen, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. The figures of the ECO
column come from it. The project's own
checks passed on the ECO layout: clock report, trunks, scan shift through
all eight chains (5,618 flops), the four-state run, the gating report, the
floorplan targets and the pin order. Bench, coverage, mutants, gate
simulation, power, IR drop, DRC and LVS were not run in these trials; the
release run r16 runs them.
