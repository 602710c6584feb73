r18: late column reads within the read budget
=============================================

Run r13 measured 7 link clocks through the pipeline but 9 to 107 clocks per
column in the bench runs and 345 in ``flow``, because the staging window read
a column as soon as it had room. Release 2.0 reads each column as late as the
symbols that need it allow (*Microarchitecture of brg_vcore*, "Staging
window"). The plan of each clock now waits two clocks in the packer (P1 and
P2), and the read for the oldest plan is the least that keeps its own
symbols and, at 16 bytes a clock after it, those of the next two plans
supplied. The line-end zero columns, built only below 28 bytes before, are
now built at every size, because late reads reach the last word of a line
in the clock whose symbols already span its padding. Symbols leave 9 link
clocks after the raster's command instead of 7.

Model
-----

The model's window functions take the rule and report the figure of every
column (``test_late_reads``, ``test_window_line_ends``). Every unit length
from 1 to 64 after every window state reachable from a row start, and every
line of 1 to 200 pixels at ``STAGE_BYTES`` 24, 32 and 48 with valid counts
from 1.0 to 63.999, has no short clock and no wrong byte.

=====  ===============================  ===========================
lanes  largest figure, link clocks      most bytes kept in the window
=====  ===============================  ===========================
1      7                                8
2      7                                8
4      8                                16
=====  ===============================  ===========================

Measurement
-----------

The first measurement of the new RTL still read over 8 in 12 of 13 runs
(largest 20 in ``workload``, 23 in ``flow`` and ``window``), while the model
gave 8. The probe counted each column to the clock in which its byte 0
left. On two and four lanes a transfer unit that ends inside a pixel sends
the column's byte 1 before the fill and its byte 0 after it: in
``workload`` the column of row bytes 68 to 71 was read at link clock 6039,
byte 69 left before the fill and byte 68 at clock 6059. No read rule can
keep such a byte 0 within 8, since the column must be in hand for byte 1.
The probe now counts to the first of the column's bytes to leave, the clock
from which the pacer's margin needs its data, and checks that byte against
the capture flops (review case B1 in *Design review*, "Read budget"). The
same review found the eDP monitor taking the TPS2 phase from the first
K28.5 it saw, which the two extra clocks of latency exposed in the
``polarity`` run (B2); the monitor now takes it only from K28.5 D11.6 K28.5
D11.6.

``make read-budget`` on commit 712c2f4, link clocks from a column's address
in L1 to its first byte on ``edp_sym_lN``:

==========================  =========  ==============  ==============
run                         columns    greedy reads    late reads
==========================  =========  ==============  ==============
``workload``                23,040     9 to 82         7 to 8
``wuxga2``                  92,160     12 to 107       7 to 7
``one_lane``                17,664     17 to 30        7 to 7
``errors``                  33,120     9 to 83         7 to 8
``flow``                    22,139     7 to 345        7 to 8
``ppm`` and ``fill``        20,160     9 to 63         7 to 8
``linkup``                  46,080     9 to 88         7 to 8
``rst_dsi``                 17,642     9 to 82         7 to 8
``rst_link``                23,361     9 to 82         7 to 8
``rst_ring``                34,560     9 to 83         7 to 8
``window``                  1,306      7 to 71         7 to 8
``polarity``                4,224      17 to 23        7 to 8
``meet``                    7,680      9 to 63         7 to 8
==========================  =========  ==============  ==============

The greedy column is the byte-0 probe on the RTL of ee8fa02 (the lane
polarity merged, reads as soon as the window has room). At ``STAGE_BYTES`` 24 and 32 the runs
``one_lane``, ``wuxga2``, ``workload``, ``fill`` and ``window`` give 7 to 8
as well. ``rst_link`` loses 15 columns to its link resets, which the probe
counts apart. The check reads::

   read budget: PASS, within 8 link clocks
   fault extra_stage: caught, workload 8 to 9 (RTL 7 to 8); flow 8 to 9 (RTL 7 to 8);

so the copy with one more register stage at the packer's output is caught. Every run ends with 8.00 bytes a byte clock in, 16.00 symbols a
link clock out, and 0 underflows in ``workload`` and ``wuxga2``.

Cost
----

Synthesis gives 28,771 instances and 5,724 registers against 28,344 and
5,618 (+427 instances, +106 registers, +1.8% cell area): 94 registers are
the plan stages, the rest the line-end pipes at 48 bytes. In the synthesis
estimate the worst path into ``rb_read``'s column addresses went from
-0.736 ns to -0.362 ns, because the decision now starts at registers. At
placement with the derates, scan flops and clock gates the link clock kept
+0.557 ns at the last global route and +0.813 ns in sign-off (r17, build
``h1``). The start utilization at the locked outline rises from 53.4% to
53.8%, listed open in ``signoff/pending``.

The full frame (``RUNS=full_frame``, 6 minutes on one thread) gives 7 to 7
over its 1,739,520 columns, with every row exact and no underflow. Not
measured on the bench: the figure per byte, which the review found up to 39
clocks in the model at a valid count of 1.0, for the later bytes of a column
split by a fill.
