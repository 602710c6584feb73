Verification plan
=================

The block is verified against *Interface of brg_vcore* at its ports. A
reference model computes what the ports must show, a self-checking testbench
drives the block through complete frames and compares every decoded row with
the model, and the sign-off command repeats the bench on the netlists and
judges coverage, mutants, equivalence and crossings. This chapter gives the
plan. Results are recorded with the runs.

Reference model
---------------

``model/brg_model.py`` is a Python model of the interface written from the
specification before the RTL. It covers:

* the DSI side: packet headers with their ECC, the CRC-16, burst distribution
  over the lanes, and the write side with its line records, word padding and
  free count;
* the link side: the raster and its pacing from ``MVID`` and ``NVID``, the
  record rules and frame lock, transfer units with the fractional valid
  count, the MSA rows, the scrambler and the 8b/10b encoder;
* a decoder that turns lane symbols back into rows, which checks the model
  against itself.

``model/gen_cases.py`` writes the bench's inputs into ``tests/cases`` (link
and host settings per run, the test image, the 8b/10b decode table and the
scrambler recovery table), each file marked as generated. The bench reads
these files and needs no model at run time.

Testbench
---------

The testbench (``tb/brg_vcore_tb.sv`` with its eDP monitor) is written from
the specification, independently of the RTL. It drives the
PPI lanes as a D-PHY host, the ring as a ring master and the three clocks at
their periods, and it decodes, descrambles and checks the lanes. Each row on
the link is compared with the expected row: exact, all zeros (a missing or
underflowed row) or a stated exception. At the end of each run it reads every
counter and STATUS over the ring and compares them, and the status pins, with
what the run caused. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
watchdog ends a run that hangs.

The bench has at most 12 runs, which together take under 40 seconds, and it
does not override parameters. Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - content
     - checks
   * - ``workload``
     - Four lanes, 1920-pixel lines sent at the full input rate of 8 bytes per
       byte clock, sustained over several lines. Its activity gives the power
       figure.
     - Every row exact. Prints the throughput figures and ``underflows``.
   * - ``wuxga2``
     - 1920x1200 at 60 Hz timing (154 MHz pixel rate, 2080 x 1235 total) on
       two lanes, with the register values of *Plan of brg_vcore*, "Start
       watermark and buffer occupancy".
     - Rows exact. Prints ``wuxga2_underflows``.
   * - ``one_lane``
     - One lane, a 640-pixel format, with all four MSA rows on lane 0.
     - Rows exact, MSA order, unused lanes send D10.2 with ``edp_en_lN``
       low.
   * - ``errors``
     - ECC single and double errors, a CRC error, an early end of
       transmission in mid-frame, a packet on another virtual channel, lane
       skew of up to 3 byte clocks, and a lost first line of a frame.
     - The line after a damaged one is exact, rows without a record are zeros,
       and ``ECC_SINGLE``, ``ECC_DOUBLE``, ``CRC_ERROR`` and ``MISSING``
       count exactly.
   * - ``flow``
     - A raster slower than the host (overflow), and a raster that reads
       ahead of the host with a low watermark (underflow).
     - Counts in ``OVERFLOW`` and ``UNDERFLOW``, sticky flags, status pins and
       ``sts_irq``, and exact rows from the next frame lock on.
   * - ``ppm``
     - Host and link rates more than 300 ppm apart, both ways, over at least
       10 short frames.
     - No overflow or underflow, every frame locked (``FRAMES``), rows exact.
   * - ``linkup``
     - The link brought up with TPS1 and TPS2 before any DSI traffic, then
       idle, then video. While video runs, a change of lane count and M/N, and
       register writes while an apply is in flight. A host that stops, with
       an apply during the hold.
     - Patterns, idle sequence, settings taking effect at the stated load
       point, the MSA sent again after a load during the hold, and APPLY's
       bits.
   * - ``rst_dsi``
     - ``rst_dsi_n`` alone in mid-traffic, at a write pointer where several
       Gray bits change, and as a 1 ns pulse, with a burst in the first
       cycle after the reset ends.
     - The outcome of *Interface of brg_vcore*, "Resets": no false apply,
       count or frame start, and exact rows from the next frame lock on.
   * - ``rst_link``
     - ``rst_link_n`` alone in the same ways.
     - D10.2 with the enables low during the reset, settings applied again
       after it, rows exact from the next frame lock on.
   * - ``rst_ring``
     - ``rst_ring_n`` alone in the same ways, with a ring frame in the first
       cycle after the reset ends.
     - Video goes on, registers at their reset values, ``ring_out_valid`` 0
       during the reset, no false event.

Figures and goals
-----------------

The bench prints these figures with ``FIGURE NAME VALUE``, and the sign-off
command holds them to the specification's goals.

=============================  ==========  ====================================
figure                         run         goal
=============================  ==========  ====================================
dsi_bytes_per_clk_x100         workload    at least 800 (8 bytes per byte clock)
link_symbols_per_clk_x100      workload    at least 1600 (16 symbols per clock)
underflows                     workload    0
wuxga2_underflows              wuxga2      0
=============================  ==========  ====================================

STAGE_BYTES regression
----------------------

The sign-off bench runs the block at the RTL default, ``STAGE_BYTES`` 48. A
project regression outside it (``tests/regress/run_stage_bytes.sh``) runs the
``fill``, ``workload`` and ``wuxga2`` runs of the same bench at
``STAGE_BYTES`` 24 and 48. The ``fill`` case is set for the highest fill on
four lanes: ``TU_VALID`` close to 64 symbols, and ``WATERMARK`` at a whole
line so that the read never waits for the write. Every row must be exact with
no underflow, for line starts at all three lane symbol phases and all 16 byte
offsets within a word, and the other two runs must meet the goals above. The
window is ``STAGE_BYTES`` bytes, so the run at 24 shows the smallest accepted
window holding the rate.

Sign-off checks
---------------

The sign-off command runs the bench on the RTL, and every run again on the
synthesized and final netlists from three random start states and from all
ones. It requires 90% of the RTL's lines and branches covered over all runs,
and it draws mutants from the RTL, of which the bench must catch 26 of 30 over
all modules and 14 of 20 in control logic. A survivor is answered by a better
test. In CI, mutants run from the first landing whose bench passes and
coverage from RTL freeze on.

Equivalence is proved by the sign-off command between the final netlist and
the synthesized netlist and the RTL, in functional mode with ``scan_en`` and
``test_mode`` held at 0. In CI, the last netlist of the flow is also proved
equal to the RTL by the equivalence checker. Crossings are checked on the
final netlist against the crossing rules of *Microarchitecture of brg_vcore*.
Gray coding, pulse widths and event rates across crossings are not judged
there, so the bench asserts them: the write and release pointers change by
one Gray bit per clock, and every event toggle arrives less often than once in
4 clocks of the receiving domain.

Own checks
----------

Two checks that the sign-off command does not make are the project's own
scripts, and each fails on a missing input, tool or report:

* A scan shift simulation of the final netlist, with the kit's cells from
  their Liberty views and ``scan_en`` high, shifts a pattern through each of
  the eight chains at 20 MHz on its own clock. It checks each chain's length
  (at most 800 flops) and that the pattern comes out unchanged.
* A short four-state simulation in the simulator starts the block with every
  flop unknown, asserts each reset, and checks that no control output
  (``edp_en_lN``, ``ring_out_valid`` and the ``sts_`` pins) is unknown after
  the reset has acted.

Each own check is made to fail once on a damaged input before it is trusted.
