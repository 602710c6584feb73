r13: read budget of the link pipeline
=====================================

The requirements allow at most 8 link clocks from a buffer read address to
the PHY symbols, and the pacer's margin in *Plan of brg_vcore*, "Link
latency", is computed with the read made 8 clocks before the symbol. The 7
clocks of L1 to L7 had been found only by reading the RTL. ``make
read-budget THREADS=3`` now measures them on the RTL of release 1.0 (the RTL
and bench of b76843f, with the probes added under ``BENCH_PROBES``). For each
column read it counts the link clocks from the clock in which ``rb_read``
registers the column's address to the clock in which the column's first byte
leaves on ``edp_sym_lN``, found by its lane and symbol slot. Every one of the
338,733 matched bytes equals the byte that the capture flops took, and every
decoded symbol equals the one on the lanes in the clock that the figure
names.

========  ===============  ========  =======  ==========================================
run       columns matched  smallest  largest  groups of figures
========  ===============  ========  =======  ==========================================
workload  23,040           9         82       row start 82, transfer-unit fill 21 to 22
wuxga2    92,160           12        107      row start 103 to 107, fill 21 to 23
one_lane  17,664           17        30
errors    33,120           9         83
flow      22,004           7         345      row start at 4.4 data symbols per unit
ppm       11,520           9         63
linkup    46,080           9         88
rst_dsi   17,667           9         82
rst_link  23,374           9         82       38 columns lost in the link resets
rst_ring  34,560           9         83
fill      8,640            9         27       row start 27, fill 9 to 11
window    1,224            7         71
meet      7,680            9         63
========  ===============  ========  =======  ==========================================

A column that is read into an empty staging window leaves after 7 clocks,
which ``flow`` and ``window`` show where the read waits for the write. That
is the depth of the pipeline. The window, however, reads a column as soon as
it has room for it, not when its bytes are needed. At a row start it reads
the row's first three words (48 bytes, the window at ``STAGE_BYTES`` 48) as
soon as they are written, and they leave with the row's first data symbols,
82 clocks later in ``workload`` and up to 107 in ``wuxga2``. In a row the
window refills during the data symbols of a transfer unit, and the bytes that
it holds at the unit's end wait through the fill, about 12 clocks at
``workload``'s valid count of 17.5 symbols, so most figures there are 21 or
22. The check therefore reads::

   read budget: FAIL, over 8 link clocks in workload wuxga2 one_lane errors flow ppm linkup rst_dsi rst_link rst_ring fill window meet

The RTL of release 1.0 stays as it is, so the miss stands in
``signoff/pending`` as ``read_budget`` with its figure, and the check reports
it as open. No run shows an underflow that it does not cause on purpose, but
this check does not show how far the early reads cut the pacer's margin.

The full frame of r10 ran once on the same build (``+test=full_frame``,
416 s on one thread, which ``RUNS=full_frame`` of the script repeats). Its
1,739,520 columns give 12 to 107 clocks, as in ``wuxga2``, with every row
exact and no underflow.

The copy with one more register stage at the output of ``tu_pack``
(``tests/cases/read_budget_faults/extra_stage.patch``) passes the bench and
raises every figure by one::

   fault extra_stage: caught, workload 10 to 83 (RTL 9 to 82); flow 8 to 346 (RTL 7 to 345);

Not covered: the netlists, which lack the probed names, ``STAGE_BYTES``
other than 48, host and link clocks other than the bench's, and the pacer's
margin with reads made this early.
