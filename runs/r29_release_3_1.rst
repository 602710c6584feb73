r29: release 3.1, three RTL faults mended and one make signoff
================================================================

Release 3.1 is release 3.0 with three faults of the RTL mended in one change
(commit 403ea8c), a new layout of the changed netlist and one sign-off run.
Each fault was found by driving the block's ports of commit ff0467c against
*Interface of brg_vcore*. A clean clone of commit a744552 ran ``make signoff
THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_RECORD=--record`` once. It ended in
**SIGNOFF PASS** (30 checks passed, ``frozen``, ``rebuilt``, ``levels`` and
``record`` not applicable) after 65 minutes, with the project's checks beside
the sign-off run.

Faults and mends
----------------

Error counts. ``evt_count`` took one event a clock, and the parser and the
checksum unit kept the events of a word with two corrected headers or two bad
checksums in a backlog of at most three. From the fourth such word in a row
one event a word was lost (40 corrected headers read 23, 40 bad checksums
33). The parser and the checksum unit now give the number of events of the
word (0 to 2) and the counter adds it in one clock, saturating at 255. No
other event source of either bank can bring two events in one clock.

Stale bytes after ``rst_dsi_n``. In the first link clock of the link side's
clear, ``rb_read`` still offered the columns of the flags registered before
it, while port B's enables were already forced low. The packer took those
columns, and the capture flops' previous read went out again as the next
bytes of the row. While the clear is high ``rb_read`` now offers no columns,
gives the line as done and shows no record head, so the raster takes no row
from a record read before the clear either. The memory test's buffer clear
takes the same path.

MSA cut in the hold. The held line's BS had no wait for an MSA that a load
during the hold had started, so a load less than one MSA before that BS had
its MSA cut at symbol 9 or earlier. The BS now waits in the hold while an
MSA tail runs. The BS and MSA of the first frame lock are sent from the same
state and are covered by the same wait.

Tests
-----

The bench's ``errors`` run ends with bursts of 2 to 300 corrected headers
(two in each word) and of 16 to 300 null packets with wrong checksums,
``rst_dsi`` with six one-lane frames reset in row 1 at 2 to 31 link clocks
after BE, and ``one_lane`` with loads in the hold aimed at 1 to 12 link clocks
before the held line's BS on one, two and four lanes. The eDP monitor now
fails a row after ``rst_dsi_n`` that carries bytes other than zeros or its
own, and any cut MSA. ``make count-faults``, ``make reset-faults`` and
``make hold-faults`` run the three runs on patches that restore the lines of
ff0467c, one fault each::

   BENCH CHECK FAILED run=errors: ECC_SINGLE reads 7, expected 8 from 0 and a burst of 8 corrected headers
   BENCH CHECK FAILED run=rst_dsi link: host frame 7 row 1 after rst_dsi_n: 4 bytes differ, first at byte 68
   BENCH CHECK FAILED run=one_lane link: lane 0: MSA row cut by BS at its symbol 9
   backlog_of_three: caught
   offer_before_clear: caught
   bs_cuts_msa: caught

On ff0467c the same bench reads ``ECC_SINGLE`` 8, 11 and 23 after 10, 16 and
40 corrected headers, and 153 instead of the saturated 255 after 300, and
``CRC_ERROR`` 15, 33 and 228 after 16, 40 and 300 bad checksums. The twelve
sign-off runs take 18.3 s of simulation together.

Layout
------

The default placement draw of the changed netlist left the east band beside
the array 4 tracks over capacity after the last global route, on gcells that
the raster's settings cross on their way down to the packer, and the flow
stopped before detailed routing. Draws 2 and 3 ended with 0 tracks; draw 3
took ``lclk`` to 2.90 ns at the clock tree stage, over the 2.7 ns bound, so
draw 2 is now the flow's default (``PLACE_SEED`` 2).

On draw 2 a trial sign-off of timing found six scan inputs of
``u_link_cfg_xfer`` missing hold at the fast corner by up to 22 ps, with the
routed hold repair aimed at 0.08 ns. The sign-off extracts the fast corner at
min RC, and it put the crossing's gated capture tree up to 0.12 ns later than
the flow's nominal extraction did. The routed repair now aims at 0.15 ns.
The trial's sign-off of timing, routing and DRC then passed, with hold at
+0.053 ns.

``make signoff`` now runs the project's checks and the sign-off run side by
side, because both only read the routed build.

Run ``brg_vcore``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  crossings    17 of 17 items passed, 66 s
   PASS  slack        42 of 42 items passed, 98 s
   PASS  clocks       22 of 22 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 530 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  bench        17 of 17 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 678 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  lvs          10 of 10 items passed, 760 s
   PASS  mutants      2 of 2 items passed, 843 s
   PASS  drc          3 of 3 items passed, 1160 s
   PASS  faults       9 of 9 items passed, 2415 s
   SIGNOFF PASS brg_vcore: 30 passed; not applicable: frozen, rebuilt, levels, record

The other passed checks are structure, grid, antenna, equiv, parasitics,
electrical, corners, macros, constrained, sdc, exceptions, power, rtl,
placement and goals.

Own checks of the same ``make signoff``: clock report (PASS, ``lclk`` 2.332 ns
to flops and 1.844 ns to the SRAM clock pins, worst clock-pin slew 53.3 ps at
typical), trunks (100% of 41.0 mm on Metal4 and Metal5 at double width), the
last global route (0 tracks), scan shift (8 chains, 5,901 flops), the
four-state run, gating report (62.7%, 3,702 of 5,901), the floorplan check
(PASS, start utilization 52.998%, 568 tie cells, farthest load 58.6 um), pin
order, the meet run with its three faults, the read budget (within 8 link
clocks, the extra-stage copy caught), the gate equivalence (``tu_pack`` proved
at ``STAGE_BYTES`` 24 in 694 s, ``ring_node``, ``lane_enc``, ``lane_merge``
and both ``evt_count`` proved, every faulty copy refuted, the ``loop_keep``
attempt undecided at 1,200 s), the polarity, DSI reset, error count and hold
faulty designs, ``make mbist-faults`` (15 rows) with its wrong row caught, the
overflow check's variants and the clock report's faulty copies.

====================================  ==========================  ==========================
figure                                release 3.0 (r28)           release 3.1
====================================  ==========================  ==========================
setup, func, slow / typical / fast    +0.796 / +2.951 / +3.418    +0.887 / +2.952 / +3.415
hold, func, slow / typical / fast     +0.322 / +0.177 / +0.069    +0.431 / +0.192 / +0.053
setup, shift, slow / typical / fast   +2.636 / +4.493 / +5.543    +3.063 / +4.714 / +5.663
hold, shift, slow / typical / fast    +0.322 / +0.177 / +0.078    +0.431 / +0.192 / +0.053
``edp_*`` setup slow, ``ppi_*`` hold  +3.265, +0.091              +2.946, +0.175
fast (``make port-slack``)
``lclk`` insertion, flops / SRAMs     2.177 / 1.858 ns            2.332 / 1.844 ns
``dsi_byteclk`` insertion, flops      1.606 ns                    1.581 ns
clock-pin slew, typical (own)         52.5 ps                     53.3 ps
static IR drop, ``VDD`` / ``VSS``     1.50 / 1.28 mV              1.64 / 1.31 mV
power, workload, slow corner          28.0 mW                     28.0 mW
power and IR over the memory test     32.7 mW, 1.30 mV            32.3 mW, 1.56 mV
synthesized cells                     27,232                      27,214
layout cell area                      0.684 mm2                   0.696 mm2
start utilization                     52.96%                      52.998%
clock trunks on Metal4 and Metal5     100% of 42.8 mm             100% of 41.0 mm
global route before detailed routing  0 tracks (draw 1)           0 tracks (draw 2)
coverage, lines / branches            96.9% / 95.0% (CI)           97.2% / 95.5%
====================================  ==========================  ==========================

Slack is in ns. Hold at fast is 16 ps lower, at the scan inputs of the
configuration crossing whose capture tree is late at min RC; the hold repair
at 0.15 ns added the 0.012 mm2 of cells. The ``lclk`` tree of draw 2 is
0.16 ns longer than that of draw 1 of release 3.0, and the ``edp_*`` setup
slack 0.32 ns lower with it. The worst setup path at slow runs from the
record head ``u_rb_read.head_q[12]`` into the enable of the raster's settings
gate (+0.887 ns), ahead of the SRAM reads (+0.909 ns, ``u_bank0_m1`` into its
capture flop). The start utilization leaves 0.002 points below the
specification's 53%.

``make port-slack`` and ``make bist-power`` ran on the same build after it,
and ``make full-frame`` on the RTL of 403ea8c beside it (1,208 rows exact,
287 s). ``bash .ci/run`` passed in 363 s in a clean clone of a744552 with an
empty ``HOME``. The layout is ``doc/images/brg_vcore.png``, and the congestion
map of the last global route (``runs/images/r29_congestion.png``) shows no
gcell over capacity.

``make ir-feed`` on the same build gives 1.79 and 1.51 mV on ``VDD`` and
``VSS`` with straps every 400 um, and 2.35 and 2.64 mV every 800 um. Not
tried: a reset in row 1 of the four-lane
format ``CFG_SMALL_L4`` (64 pixels) gave later frames whose rows did not
match the host's on ff0467c and on the mended RTL alike; it was not traced and
is not part of the bench.
