r26: the memory test's pick of the first failing word, and the bench build time
================================================================================

Pick of the first failing word
------------------------------

The memory test compares the 256 capture flops of the eight SRAMs with the
expected word and keeps the bits of the lowest failing macro. In the RTL of
58dc080 that word is taken by a flat 8-way select. Commit 81d78a0 replaced it
by a tree along the array (the two macros of a column in their channel, then
the two columns, then the two channels), so that one word would leave each
channel instead of all 256 capture outputs. A SAT proof of the two picks
(Yosys ``sat -prove`` on a miter of both) showed them equal, and a copy with
the macro compare reversed failed it.

The layout did not follow the intent. Each build below is the flow of r24
(``make route ROUTE_STOP=global ROUTE_OVERFLOW_ALLOWED=1 THREADS=3`` or 4) on
the merged RTL and flow, and differs only in the pick and the array.

=============  ==========  ========  ====  ===========  ===========  ==============  =========
pick           gap /       halo um   draw  first route  last route   worst gcell     setup ns
               channel um                  tracks over  tracks over  (um)            after tree
=============  ==========  ========  ====  ===========  ===========  ==============  =========
tree           60 / 60     15.12     1     9,850        stopped      --              +0.367
tree           80 / 108    39.4      1     1,323        1,332        993.6, 871.2    +0.570
tree           80 / 116    43.4      1     742          618          972.0, 475.2    +0.598
tree           80 / 116    43.4      2     1,451        1,531        1015.2, 525.6   +0.315
flat (58dc08)  80 / 116    43.4      1     2            6            1728.0, 468.0   +0.696
=============  ==========  ========  ====  ===========  ===========  ==============  =========

With the tree, the worst gcells lie in the column gap (x 972 to 1,015 um),
which the words of both channels climb to reach the result registers in the
north band. With the flat pick, the same array leaves 6 tracks at the
array's east edge, as in r24. The tree was to be reverted in ddbaba0, but
that merge kept it; run r27 found it still in the RTL and replaced it.

Bench build time
----------------

Every sign-off check that simulates (``bench``, ``coverage``, ``mutants``,
``gatesim`` and each bench fault) compiles the bench into one model, and in
CI on 317a374 (release 2.1 RTL) the model of the mutant run took 28 minutes of
its 34: the compiler spent them on one C++ file of 25 MB, the bench's main
process, into which the simulator had inlined every task that it calls, 354,000
lines in one coroutine. The bench now starts each run's task as a process of
its own (``run_named``), so that each run compiles as its own function. The
same compile command as the sign-off command's, on the same RTL, then took
4 minutes 7 seconds (its largest function 84,000 lines), and the runs gave
the same results (``workload``, ``ppm`` with ``fill``, ``window`` and
``rst_ring`` compared).

CI
--

``make ci`` in a clean clone, with the sign-off command's bench, mutants and
coverage as three runs of their own beside the layout part
(``CI_BENCH_THREADS`` 2, ``CI_MUTANT_THREADS`` 4, ``CI_COVERAGE_THREADS`` 2,
layout ``THREADS`` 4):

==============================  =======  =================================  =============================
tree                            total    longest job                        machine
==============================  =======  =================================  =============================
317a374 (2.1 RTL, one process)  2,066 s  mutants 2,064 s (28 min compile)   shared with layout trials
16bd5a1 (3.0, bench split)      534 s    mutants 533 s, the layout part     one layout trial beside it
                                         stopped at 534 s on the tie check
9ab58e9 (3.0, ties placed)      617 s    mutants 616 s, bench 381 s,        layout trials and a fault run
                                         coverage 419 s                     beside it (about 12 threads)
1dc3b98 (3.0, documents)        562 s    mutants 560 s, bench 347 s,        alone
                                         coverage 380 s
==============================  =======  =================================  =============================

On 16bd5a1 the sign-off jobs took 348 s (``bench``), 381 s (``coverage``) and
533 s (``mutants``), and all three passed. The layout part failed its
floorplan check: one SRAM tie cell lay 67.7 um from its pins, past the
check's reach of 60 um, crowded out of the first channel row by the capture
flops. The flow now places each SRAM tie cell in the next row out, at the
middle of its pins, before global placement (commit after 698beaa), and the
check then passed with 45.5 um as its farthest load, on a standard cell.

Fault entries
-------------

``signoff run signoff/brg_vcore.toml --only faults -j 3`` on 9ab58e9, with
the synthesized netlist of the flow in the build folder::

   PASS  faults       9 of 9 items passed, 3075 s

Each of the seven classes failed the ``bench`` check of its patched copy.
``stuck_at_0_gates`` and ``address_alias_gates`` failed ``gatesim`` on the
synthesized netlist from every start (``fails from seed1, seed2, seed3,
ones``, with ``fail=40 first=26 addr=5a`` and ``fail=40 first=16 addr=64``).
The clean ``gatesim`` passed 12 of 13 items and stopped on the missing
``6_final.def``, so the final netlist was not simulated.

Project runs on the release 3.0 RTL
-----------------------------------

The runs of ``make signoff`` that need no layout, on the RTL of 698beaa with
the bench of 16bd5a1:

=========================  ======  ==========================================================
run                        result  figures
=========================  ======  ==========================================================
``make read-budget``       pass    7 to 8 link clocks in every run at ``STAGE_BYTES`` 24, 32
                                   and 48, ``extra_stage`` caught (8 to 9)
``make bench-meet``        pass    all three faulty designs caught
``make polarity-faults``   pass    eight faulty designs caught
``make reset-faults``      pass    ``dsi_sync_bypassed`` caught
gate equivalence, without  pass    ``ring_node``, ``lane_enc``, ``lane_merge`` and both
the bounded attempts               ``evt_count`` equal to their ungated forms, eight faulty
                                   copies refuted (324 s)
=========================  ======  ==========================================================

The faulty design ``status_clear_wins`` of the meet run no longer applied,
since STATUS has a seventh bit, so its patch was written again on the new
line with the same change (a clear of STATUS wins over a flag set in the
same clock). The gate equivalence ran with ``UNITS`` set to the five units
above; the bounded attempts on ``tu_pack`` and the ``loop_keep`` mutant of
``pkt_parse`` were not run on this RTL.

