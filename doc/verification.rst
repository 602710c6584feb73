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
their periods, and it decodes, descrambles and checks the lanes. The
monitor takes the phase of TPS2 from K28.5 D11.6 K28.5 D11.6 alone, so a
pattern that starts at any of its symbols is checked. Each row on
the link is compared with the expected row: exact, all zeros (a missing or
underflowed row) or a stated exception. After ``rst_dsi_n`` the row in
progress may carry only zeros or its own bytes at their own places, and every
later row of the frame must be zeros. When the reset falls in horizontal
blanking, the next row counts as the row in progress, because its line may
have started. After every BS or SR sequence, VB-ID, Mvid[7:0] and Maud[7:0]
must come on each lane before any BS, SR or BE sequence, and every MSA must
be whole on each lane in use (SS SS, nine bytes and SE, in each of its 4 / L
rows) before the next BS or BE. At the end of each run it reads every counter
and STATUS over the ring and compares them, and the status pins, with what
the run caused. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
watchdog ends a run that hangs.

The bench has at most 12 runs, which together must take under 40 seconds,
and it does not override parameters. Each run is selected by
``+test=NAME``. The twelve runs of ``design.json`` took 18.0 s together
(figure ``rtl_simulation_s``) in a sign-off ``bench`` check with the bench of
commit 81b09cf, where single runs took 0.5 s (``polarity``) to 2.4 s
(``window`` with ``discard``). Earlier checks on one machine under changing
load gave 14.9 to 18.0 s. ``design.json`` states the largest, 18 s.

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
     - One lane, a 640-pixel format, with all four MSA rows on lane 0. At the
       end, with the host stopped and the raster in its frame lock hold,
       loads of a new ``MISC1`` aimed at 1, 3, 6, 9 and 12 link clocks
       before the held line's BS, where one MSA lasts 13 clocks. The same
       follows on two and four lanes (64-pixel formats after one frame, 7 and
       4 clocks), aimed at 2 and 5 and at 1, 2 and 3 clocks. A first load
       measures the delay from the APPLY write to its BS, and each later
       write is aimed by stretching one low phase of ``rclk``. After the
       loads of each lane count, one more frame in whose active lines CTRL
       is written with pattern 3 and APPLY, so that the idle pattern loads
       at the BS that ends the last active line.
     - Rows exact, MSA order, unused lanes send D10.2 with ``edp_en_lN``
       low. Every MSA of a load whole and carrying the new ``MISC1``. The run
       prints how many loads on each lane count fell within one MSA before
       the held line's BS, and fails if none did. After the idle load, that
       BS carries VB-ID 0x01 and a whole MSA, the first idle BS starts in the
       link clock after the one holding the MSA's last SE, and the next two
       idle BSes follow 2048 link clocks apart. The run prints the VB-ID, the
       clock of the MSA's last SE and those of the idle BSes.
   * - ``errors``
     - ECC single and double errors, a CRC error, an early end of
       transmission in mid-frame, a packet on another virtual channel, lane
       skew of up to 3 byte clocks, and a lost first line of a frame. Pixel
       headers at several offsets of a word, one of them right after a
       checked payload whose last byte is byte 0 of a word, so that the next
       payload starts in the word where the checksum before it ends. At the
       end, bursts on four lanes without skew: 8 to 300 short packets back to
       back, two headers in each word, each header with one of its 24 header
       and 6 ECC bits inverted, one burst with every other header corrected,
       and 16 to 300 null packets with no payload and a wrong checksum.
     - The line after a damaged one is exact, rows without a record are zeros,
       and ``ECC_SINGLE``, ``ECC_DOUBLE``, ``CRC_ERROR`` and ``MISSING``
       count exactly. Each burst adds its number of corrected headers or bad
       checksums to ``ECC_SINGLE`` or ``CRC_ERROR``, up to 255.
   * - ``flow``
     - A raster slower than the host (overflow), and a raster that reads
       ahead of the host with a low watermark (underflow). Then two lanes at
       2 pixels per link clock, which read faster than the host writes, with
       row 1 of each of 11 frames sent 50 to 70 byte clocks late, so that the
       read meets the write at changing staging window levels before it runs
       past it.
     - Counts in ``OVERFLOW`` and ``UNDERFLOW``, sticky flags, status pins and
       ``sts_irq``, and exact rows from the next frame lock on. In the late
       rows every byte that is not zero is exact.
   * - ``ppm``
     - Host and link rates more than 300 ppm apart, both ways, over at least
       10 short frames. ``fill`` follows in the same simulation
       (``+test=ppm +then=fill``), which keeps the bench within 12 runs.
     - No overflow or underflow, every frame locked (``FRAMES``), rows exact.
   * - ``linkup``
     - Two applies with other settings while the link clock is stopped. The
       link brought up with TPS1 and TPS2 before any DSI traffic, then
       idle, then video. While video runs, a change of lane count and M/N, and
       register writes while an apply is in flight. A host that stops, with
       an apply during the hold.
     - APPLY bit 0 stays set while the link side cannot acknowledge, and
       the second apply is taken after the first. Patterns, idle sequence,
       settings taking effect at the stated load point, the MSA sent again
       after a load during the hold, and APPLY's bits.
   * - ``rst_dsi``
     - ``rst_dsi_n`` alone in mid-traffic, at a write pointer where several
       Gray bits change, and as a 1 ns pulse. The reset ends in the first
       clock of a VSS burst whose header carries a corrected error. Then two
       releases with the byte clock stopped, each followed by one burst
       (see "DSI reset release"). At the end, one-lane video in which
       ``rst_dsi_n`` is asserted between two byte clock edges and held for 6
       byte clocks in row 1 of six frames, 2, 6, 11, 17, 24 and 31 link
       clocks after its BE, in the first half of its 64-clock active period.
     - The outcome of *Interface of brg_vcore*, "Resets": no false apply,
       count or frame start, and exact rows from the next frame lock on. The
       VSS burst is neither taken nor counted. The first burst taken after
       the release is the one from byte clock 36. In the one-lane frames the
       rest of the row holds zeros or its own bytes, the later rows zeros,
       and the frame after the last reset is exact.
   * - ``rst_link``
     - ``rst_link_n`` alone in the same ways.
     - D10.2 with the enables low during the reset, settings applied again
       after it, rows exact from the next frame lock on.
   * - ``rst_ring``
     - ``rst_ring_n`` alone in the same ways, with a ring frame in the first
       cycle after the reset ends.
     - Video goes on, registers at their reset values, ``ring_out_valid`` 0
       during the reset, no false event.
   * - ``fill``
     - Four lanes at the highest fill, with a valid count close to 64
       symbols and one line a frame read at 5 pixels per clock.
     - Rows exact, no underflow.
   * - ``window``
     - The staging window behind the write and at line ends, on four lanes.
       Four frames of one 960-pixel row (``chase``) are read from the first
       written word at 105% of the rate of a host whose byte clock is slowed
       to 18.75 MHz, so that the read address often sits one word behind the
       write pointer with the next word up to 14 link clocks away. The rows
       take 1.4 rounds of the buffer, so older lines lie beyond the write.
       Then two frames of four 106-pixel rows (``line_end``), whose zero
       pixels end 4 bytes past the last word of each line. ``discard``
       follows in the same simulation (``+test=window +then=discard``).
     - ``chase`` rows exact except for zero bytes, so a column read before it
       is written or a window byte left from an older read shows as a wrong
       byte. The read outruns the host once in each row, which counts in
       ``UNDERFLOW``. ``line_end`` rows exact, with no further underflow.
   * - ``discard``
     - Records that the hold discards, with more words than the buffer
       holds. On two lanes with 1393-pixel lines (262 words), ``V_START`` 1,
       ``V_ACTIVE`` 7, ``V_TOTAL`` 10 and ``WATERMARK`` 970, the host sends
       nine frames of 11 lines, and the VSS of frame 3 has two header bits
       inverted. After a DSI reset that empties the buffer, video restarts
       on four lanes with 1920-pixel lines, ``V_START`` 2 and ``WATERMARK``
       3200, and the host sends a pixel packet on back porch line 1 of each
       of three frames (360 words, with the 200 of the watermark more than
       the 512 of the buffer). The first of these lines is discarded before
       the first frame lock, the others in the hold.
     - Frames 1 and 2 and 4 to 9 exact, frame 3 not shown, and
       ``ECC_DOUBLE`` 1. All three frames with back porch pixels exact. No
       overflow in either case.
   * - ``polarity``
     - ``LANE_POLARITY`` changes on one, two and four lanes: each lane
       inverted alone and all four together in TPS1, TPS2, the idle pattern
       and video, loads at once while the link trains or idles and at the BS
       that ends the last active line in video, lane count changes at the
       same load, a write without APPLY, and each domain's reset alone.
     - ``VERSION`` 0x03, the read-back of ``LANE_POLARITY`` with bits 7:4 at
       0, and every word in the polarity loaded at its load point (see
       "Polarity run").

Four runs also have faulty designs that they must fail on, each a patch of
the RTL in ``tests/cases``. ``make count-faults`` runs ``errors`` on the
counters that take one event a clock and keep the rest in a backlog of at
most three (``count_faults``). ``make reset-faults`` runs ``rst_dsi`` on the
DSI reset synchronizer bypassed in test mode and on ``rb_read`` offering, in
the first clock of the link side's clear, the columns and the record head
registered before it (``reset_faults``). ``make hold-faults`` runs
``one_lane`` on a raster whose line BS does not wait for the VB-ID and MSA of
the BS before it (``hold_faults``), and ``make idle-faults`` runs it on two
rasters (``idle_faults``). In the first, the first idle BS after a load of
pattern 3 takes the place of the VB-ID of the BS before it. In the second, the
idle cadence counter also counts while video is sent, so that the first idle
BS falls at any point of its 2048-clock cadence. ``make skip-faults`` runs
``discard`` on an ``rb_read`` that pops discarded records without moving its
read address, so that their words are never released, and on one that moves
it only to each discarded record's own address, so that the last discarded
line before the lock keeps its words (``skip_faults``). Each also runs the
RTL, which must pass.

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

Memory self-test
----------------

The memory self-test of release 3.0 joins the sign-off runs, which stay
twelve. Each case is added at the start of a run, before its video, or at
its end, after its own checks, so that every earlier check keeps its
strength. The bench sees the test only through the ring and the lanes. It
polls ``MBIST_STATUS`` every 8 ring clocks (one ring read) and requires every
poll before the answer to read busy alone (0x01), so that neither the results
of an earlier test nor a start still in flight passes for the answer. A
passing test must leave ``MBIST_STATUS`` 0x02, ``MBIST_REASON``,
``MBIST_FAIL``, ``MBIST_FIRST``, ``MBIST_ADDR`` and ``MBIST_BITS`` at 0 and
STATUS bit 6 clear. A refusal must read 0x08 and keep ``MBIST_FAIL``,
``MBIST_FIRST``, ``MBIST_ADDR`` and ``MBIST_BITS`` of the test before it, and
``MBIST_REASON`` is read in the ring frame right after ``MBIST_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - memory test cases
     - checks
   * - ``wuxga2``
     - Before the video: a test after reset, and a second start in the frame
       after the first one's done.
     - Both pass, no poll reads done before the answer, and the video after
       them has every row exact and 0 underflows.
   * - ``one_lane``
     - Before the video: a start with ``dsi_byteclk`` stopped. After it:
       starts with video running, after CTRL = 0 with no apply, with APPLY
       pending (``lclk`` held so that APPLY bit 0 stays set), with the DSI
       enable loaded, a second start while a test runs, and an apply of link
       enable 1 in the march, followed by two frames of video.
     - Refused with reason bit 4, then video exact. Refused with bit 0 (bit
       1 allowed), bit 0, bit 2 alone and bit 1 alone. The running test ends
       with done and ``MBIST_REASON`` bit 3. The apply ends the test with
       reason bit 5 or is held until done, and the frames after it are
       exact.
   * - ``errors``
     - Before the video: ``dsi_byteclk`` stopped 10 us into the march and
       restarted after the answer, then a second test.
     - Aborted with reason bit 7 (no release), then a pass, then the video
       exact.
   * - ``rst_dsi``, ``rst_link``, ``rst_ring``
     - After the run's own checks, with both enables 0 loaded: the run's
       reset alone for 200 ns, 10 us into the march, then a start in the
       first ring clock after the same reset ends. ``rst_ring`` first
       starts a test after a ring reset with video running, checks two more
       frames, and starts a test in a burst whose DSI enable was cleared by
       an apply after it began.
     - ``rst_dsi_n``: aborted, reason bit 6. ``rst_link_n``: aborted and lost
       (``MBIST_STATUS`` 0x30, reason 0). ``rst_ring_n``: CTRL reads 0 and the
       test runs on to done. Each start after a reset passes. In ``rst_ring``
       the starts with video running and in the burst are refused (bit 0,
       bit 1 alone) and the video stays exact.
   * - ``linkup``
     - After the run's own checks: APPLY with link enable 1 and TPS1 in the
       ring frame after ``MBIST_CTRL``, then ``rst_link_n`` during TPS1 with
       a start in the first ring clock after it.
     - The first start is done with the apply held, refused (bit 0 or 2) or
       aborted (bit 5). The second is refused with bit 0 or aborted with
       bit 5. TPS1 is sent after each.
   * - ``mbist_faults``
     - Outside the sign-off runs: a test after reset, a second one right
       after it, a start with APPLY pending, a write of 1 to STATUS bit 6
       and a ring reset.
     - Done (and failed in a fault run) twice with the same results, the
       refusal keeps them, bit 6 clears and is not set again by the ring
       reset, and the results read the same after it.

``FIGURE mbist_cycles`` is the number of link clocks from the start of the
ring frame that writes ``MBIST_CTRL`` to the ring read that returns done in
``wuxga2``. It covers the enables' 5134 clocks with the start crossing, the
DSI request and release, the results crossing and one poll, and must lie
between 5134 and 5834. The exact length of the BIST enables is counted by
the faulty macro model below, which the sign-off bench does not use.

Faulty macro model
^^^^^^^^^^^^^^^^^^

``tests/cases/sram_faults/sram_faulty.sv`` is a behavioural model of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` written for these tests. It plants one
fault class in macro 6 (``u_rb_mem.u_bank1_m2``, found by its instance name,
so the flat names of a netlist match too), and every other instance is
fault-free. Faults act only on accesses made with the BIST enables high, so
that only the memory test can find them. Each sign-off ``[[fault]]`` entry
patches the configuration to use this model with one class and must fail
``bench``, and the stuck-at 0 and alias classes must fail ``gatesim`` as well.
The first failure of each class was derived by hand from the March C- of
*Interface of brg_vcore*, "Memory self-test", in
``tests/cases/sram_faults/expected.txt``, where each row says how.

=====  ==================================  =======  ==========  =======  ========
class  fault                               address  background  element  bits
=====  ==================================  =======  ==========  =======  ========
1      bit 13 stuck at 0                   0x5A     solid       2        00002000
2      bit 30 stuck at 1                   0xC3     solid       1        40000000
3      bit 3 cannot rise                   0x17     solid       2        00000008
4      address 0x64 reaches word 0x24      0x64     solid       1        FFFFFFFF
5      rise of bit 16 sets bit 17          0x2E     checker     1        00020000
6      rise of bit 5 of 0x80 clears 0x81   0x81     solid       4        00000020
7      ``B_DOUT`` bit 9 stuck at 1         0x00     solid       1        00000200
=====  ==================================  =======  ==========  =======  ========

``make mbist-faults`` builds the bench once with this model and runs
``mbist_faults`` fault-free, where each of the 16 BIST enables must be high
for exactly 5134 link clocks in both tests, and with each class, where both
tests must report ``MBIST_FAIL`` 0x40 and the row's address, element,
background and bits. Eight more rows plant faults elsewhere with
``+sram_plant``, since the compare keeps the first failing word of each
channel of the array on its own: stuck bits in macros 1 and 4 of the upper
channel, and class 7 in two macros at once with a different stuck output bit
in each, so that both fail in the first read. The pairs lie within the upper
channel (0 and 1, 4 and 5), within the lower one (2 and 7, 6 and 7) and
across both (3 and 4, 5 and 6), and the test must report the lower macro,
its bits and the fail map of both. ``make mbist-faults-wrong`` runs it with
``tests/cases/sram_faults/expected_wrong.txt``, whose one row names the
wrong background, and must end in a wrong outcome.

Results
^^^^^^^

The sign-off command's ``bench``, ``coverage`` and ``mutants`` checks ran on
commit 7b6aa87 in the ``make signoff`` of a clean clone (run r30). All twelve
runs of ``design.json`` pass in 21.9 s of simulation together on a shared
machine (``rtl_simulation_s``, against the bound of 40 s), ``wuxga2`` prints
``FIGURE mbist_cycles 5657``, and the throughput and underflow figures are
those of release 2.1. Coverage is 97.2% of lines and 95.6% of branches, and
the benches catch 29 of 30 mutants over all modules and 20 of 20 in control
logic. The survivor holds ``!done_q`` at 1 in the column reads of
``rb_read``. The read register never sets a ready flag while ``done_q`` is
set, so no column is read then in either design, and the mutant is argued
equivalent. The sign-off's proof did not settle it.

``make mbist-faults`` passes on the RTL of commit 698beaa, and with its
fifteen rows on that of commit ef6d64c: every BIST enable
is high for 5134 link clocks in both tests (32 of 32), every row reports
the first failure of ``expected.txt`` in both tests, STATUS bit 6 stays clear
over the ring reset, and a start refused on APPLY after a test reads
``MBIST_STATUS`` 0x08 alone. The same run had failed on that refusal, which
read 0x0A (0x0E after a failed test) with done and fail kept, until the RTL
cleared them as the interface states. ``make mbist-faults-wrong`` rejects the
wrong row (``first=1e`` against ``first=16`` of the row).

The sign-off command's ``faults`` check, run alone on commit 9ab58e9 (run
r26), passed all nine fault entries: each of the seven classes fails the
``bench`` check, and the stuck cell and the decoder fault fail ``gatesim`` on
the synthesized netlist, from three random starts and from all ones, with
the memory test reporting macro 6 and the first failure of ``expected.txt``.
In the ``make signoff`` of run r30 (release 3.2) it passed all nine again
(2,543 s), with ``gatesim`` passing every run on the synthesized and the
final netlist.

The bench accepts done and fail together with busy once the march can have
ended, because the interface sets done when the test ends and keeps busy
until the release. When the byte clock stops in the march, ``MBIST_STATUS``
therefore reads 0x03 for the 1024 clocks of the release wait and then 0x10
(aborted, reason bit 7), so software must wait for busy to fall before it
reads done.

Meet run
--------

Three pairs of requests whose order *Interface of brg_vcore* fixes within one
clock have a run of their own, ``meet``. Probes into the RTL find the clock in
which each request lands: the raster's ``cfg_valid`` and ``ev_frame``, the
clear and event inputs of the DSI event counters, and the ring node's STATUS
clear and DSI snapshot. Each trial aims the next one with what the last one
measured, the apply by stretching one low phase of ``rclk``, the clear and the
STATUS write by whole clocks. The run fails unless one trial puts the two
requests into the same clock, and it checks every trial's outcome against the
distance that it measured.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - case
     - trials at most
     - outcome checked
   * - apply arriving in the clock of a frame start
     - 6
     - that frame is sent with the old settings (MSA and valid count), the
       next one with the new
   * - counter clear in the clock of an ``ECC_SINGLE`` event
     - 10
     - ``ECC_SINGLE`` reads 1
   * - STATUS write of 1 in the clock in which bit 2 is set again
     - 12
     - bit 2 stays set, ``sts_ecc_err`` high

The sign-off command builds every bench run for its netlist simulations and
mutants too, where the probed names do not exist, so ``meet`` is not in the
run list of ``design.json``. ``make bench-meet`` builds the bench with
``BENCH_PROBES`` and runs it on the RTL, and then on three copies of the RTL,
each with one fault from ``tests/cases/meet_faults``: a clear that wins over
its event, a STATUS write that wins over a new flag, and an apply that loads
in the clock of a frame start. Each copy must fail. Within the sign-off bench
the errors run keeps its sweeps from the ports, which move the counter clear
and the STATUS write a clock at a time across the event.

Read budget
-----------

A buffer read address must reach the PHY symbols in at most 8 link clocks.
``make read-budget`` measures this with probes, built with ``BENCH_PROBES``.
For every column read, the probe takes the clock in which ``rb_read``
registers the column's port B address (L1) and the column's place in its
row, counted from the row's record address. It then finds the lane and
symbol slot in which the eDP monitor decodes the first of the column's four
bytes to leave, checks that the symbol left on ``edp_sym_lN`` one clock
before, and compares the byte with the one that the capture flops took. The
first byte to leave is not always byte 0: a transfer unit that ends inside a
pixel sends byte 1 of a column before the fill and byte 0 after it, and the
column must be in hand for byte 1 all the same. The figure is the number of link clocks from the
first clock to the second, and each run prints its smallest and largest
figure. The probe reads only ``rb_read``: the port B enables and addresses,
the capture flops, and the row start, row use and record address at its
ports. Stages that ``tu_pack`` adds ahead of its read decision therefore
leave the probe working as long as ``rb_read`` keeps its interface.

The check measures every run of the sign-off bench as ``design.json`` lists
it, ``meet``, and the runs ``one_lane``, ``wuxga2``, ``workload``, ``fill``
and ``window`` (one, two and four lanes) at ``STAGE_BYTES`` 24, 32 and 48,
built around the wrapper of the STAGE_BYTES regression. ``RUNS=full_frame``
measures the full frame alone. A run fails if it does not pass, if the probe
matches no column, if a matched symbol was not on the lanes or if a matched
byte differs from its capture. The check fails when the largest figure of a
run is over 8, and is open while ``signoff/pending`` lists ``read_budget``.
It then runs ``workload`` and ``flow`` on a copy of the RTL with the patch of
``tests/cases/read_budget_faults``, which adds a register stage at the output
of ``tu_pack``. Every figure of the copy must be above that of the RTL and
over 8.

The packer reads each column as late as the symbols allow (*Microarchitecture
of brg_vcore*, "Staging window"), so a column leaves 7 or 8 link clocks after
its address. The figures below are those of ``make read-budget`` at commit
712c2f4, where the RTL default was 48 bytes, and ``full_frame`` is the run
with ``RUNS=full_frame``. With the default at 24 bytes every run gives the
same columns and figures (*Runs*, r20). Smallest
and largest figures are in link clocks. Before release 2.0 the window read
whenever it had room, and the largest figure was 30 to 345 clocks a run
(*Runs*, r13 and r18).

=================  =========  =========  ========  =========  =========
run                columns    RTL        at 24     at 32      at 48
=================  =========  =========  ========  =========  =========
``workload``       23,040     7 to 8     7 to 8    7 to 8     7 to 8
``wuxga2``         92,160     7 to 7     7 to 7    7 to 7     7 to 7
``one_lane``       17,664     7 to 7     7 to 7    7 to 7     7 to 7
``fill``           8,640      in ppm     7 to 8    7 to 8     7 to 8
``window``         1,306      7 to 8     7 to 8    7 to 8     7 to 8
``errors``         33,120     7 to 8
``flow``           22,139     7 to 8
``ppm``, ``fill``  20,160     7 to 8
``linkup``         46,080     7 to 8
``rst_dsi``        17,642     7 to 8
``rst_link``       23,361     7 to 8
``rst_ring``       34,560     7 to 8
``polarity``       4,224      7 to 8
``meet``           7,680      7 to 8
``full_frame``     1,739,520  7 to 7
=================  =========  =========  ========  =========  =========

The RTL column is the build of ``brg_vcore`` itself, and the
others are built around the wrapper, where ``fill`` runs alone. Columns are
counted in the RTL build, and at 48 bytes for ``fill``. In ``rst_link`` 15
columns that are read are never sent within 4,096 clocks, because a link
reset takes them, and they are left out of the figures. The copy with one
more stage gives 8 to 9 in ``workload`` and ``flow``, and is caught.

The sign-off bench runs the block at the RTL default, ``STAGE_BYTES`` 24. A
project regression outside it (``tests/regress/run_stage_bytes.sh``) runs the
``one_lane``, ``fill``, ``workload``, ``wuxga2`` and ``window`` runs of the
same bench, on one, two and four lanes, at ``STAGE_BYTES`` 24, 32 and 48.
``STAGES`` and ``RUNS`` in the environment select other values and runs.
The read budget check runs the same builds with its probes, and its run at
commit 712c2f4 passed every one of them. The ``fill`` case is set for the highest fill on
four lanes: ``TU_VALID`` close to 64 symbols, and ``WATERMARK`` at a whole
line so that the read never waits for the write. Every row must be exact with
no underflow, for line starts at all three lane symbol phases and all 16 byte
offsets within a word, and the other two runs must meet the goals above. The
window is ``STAGE_BYTES`` bytes, so the run at 24 shows the smallest accepted
window holding the rate. The ``window`` run passes at 24 to 27 since the
line end of a window below 28 bytes is padded with zero columns (R2a in
*Design review*). Before that fix its 106-pixel lines lost their last column
at 24 to 27 and counted in ``UNDERFLOW``.

The model's ``test_window_line_ends`` runs every line length from 1 to 200
pixels through the read side and the packer on one, two and four lanes at
24, 25 and 27 bytes and above, and ``test_window_line_end_case`` works the
106-pixel line at 24. Both pass.

Sign-off checks
---------------

The sign-off command runs the bench on the RTL, and every run again on the
synthesized and final netlists from three random start states and from all
ones. It requires 90% of the RTL's lines and branches covered over all runs,
and it draws mutants from the RTL, of which the bench must catch 26 of 30 over
all modules and 14 of 20 in control logic. A survivor is answered by a better
test. In CI, mutants run from the first landing whose bench passes and
coverage from RTL freeze on.

The mutants come from the text of each expression, so the same ones are
drawn as long as that text stays. With the bench of commit 42443ee on the
RTL before the late column reads, the sign-off ``mutants`` check caught 30
of 30 over all modules and 20 of 20 in control logic. The late reads changed
the text of ``tu_pack``, and on the RTL of release 2.0 the check draws three
mutants that survive, and the check passes with 28 of 30 over all modules
and 19 of 20 in control logic (run r19). No test can catch them, for the
reasons in the table: two act only on window bytes that the late reads
never fill at ``STAGE_BYTES`` 48, and the third loads a checksum state that
nothing reads. Five mutants of earlier drafts survived the bench until the
runs that the table names were extended.

With ``STAGE_BYTES`` at 24 the window has no byte 28 or 29, and the draw
changes again. The check catches 30 of 30 over all modules and 19 of 20 in
control logic, after replacing four mutants that it proved equivalent, and
the one survivor is ``loop_keep`` of ``pkt_parse`` (run r20). Window bytes 16
to 23 are still loaded and never read, because the late reads keep at most
16 bytes (``test_late_reads``). A draw that lands on them survives for the
reason of the two window rows below.

.. list-table::
   :header-rows: 1
   :widths: 35 12 53

   * - mutant
     - verdict
     - how
   * - ``tu_pack``: level bit 2 stuck at 1 in the mask of staging window
       byte 29
     - survives in release 2.0 (caught by ``flow`` before), no such byte at
       24 bytes
     - The mask of byte 29 changes only at a level of 26 or 27. With greedy
       reads the level reached it on two lanes while the read waited for the
       write. With late reads the level is at most 16 when a word arrives,
       so the mask never changes.
   * - ``tu_pack``: window byte 28, bit 2, stuck at 0
     - survives in release 2.0, no such byte at 24 bytes
     - The view takes a window byte only below the level, at most 16 bytes
       with late reads, so byte 28 of the 48-byte window is loaded but never
       read.
   * - ``pkt_parse``: the seed of a checksum whose payload starts at byte 7
       taken only when no checked payload ends in the word
     - caught by ``errors``
     - The pixel payload that starts at byte 7 behind a checked payload
       ending at byte 0 loses its seed, and ``CRC_ERROR`` counts a false
       error.
   * - ``cdc_handshake`` of the link settings: ``src_busy`` stuck at 0
     - caught by ``linkup``
     - With ``lclk`` stopped, APPLY bit 0 falls once the DSI side has
       answered, and the second apply flips the request back before the link
       side has seen it.
   * - ``rst_sync`` of the DSI domain: ``test_mode`` stuck at 1
     - caught by ``rst_dsi``
     - The DSI end of the crossing clear ends one byte clock earlier, so the
       settings load one clock earlier and the burst from byte clock 35
       after the release is taken (see "DSI reset release").
   * - ``pkt_parse``: ``loop_keep`` stuck at 1 for a payload that starts in
       the word (``last0 > 7``)
     - survives in release 2.0 and at 24 bytes, argued equivalent, proof
       undecided after 1,200 s
     - See below. Drawn again since the late reads changed the draw.

With ``loop_keep`` stuck at 1 for a new payload, the running checksum state is
also loaded when that payload ends in the word where it starts. The state is
read only for a payload that continues from the previous word, and each such
payload loaded it itself in that word. A payload that ends in this word never
continues, a second header in the word starts its payload in the next word
from the seed, and a payload at byte 7 behind a finished one is seeded by
``seed_last``, which takes precedence in the same load. A trial of this
argument as a property of ``pkt_parse`` alone found one more read. When the
payload ends at byte 4 and the next word holds fewer than three bytes, the
header at byte 7 cannot be read, ``next_header`` falls below zero, and the
rest of the burst is taken as a payload that continues. Its words read the extra value and load values
derived from it, but none compares: the payload seems to end 131,068 bytes
later, the words after one of fewer than three bytes hold two bytes at most,
too few for a checksum, and the end of the burst clears the packet state.
No comparison reads the extra value.

The equivalence was tried in the gate equivalence (see "Gate equivalence"):
``pkt_parse`` against its copy with the mutant, both with the kit's clock
gate cell, every output compared, from reset and without a depth bound. It
assumes three rules that ``lane_merge`` keeps by its construction, damaged
bursts included: a word holds 1, 2, 3 or 8 bytes, no word holds more bytes
than the one before it in its burst, since a lane that has ended stays
ended, and ``mrg_valid`` and ``mrg_end`` are never high in one clock.
Without them, longer words after the short one could carry the extra value
to the comparison at the end of the seeming payload. The proof stopped
undecided at the bound of 1,200 s (frame 7, in the run of the table in "Gate equivalence"), so the survivor stays listed
as argued. A copy whose ``loop_keep`` is 0 for a new
payload that continues, so that the next word reads a stale state, was
refuted in the same run.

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

The routing stage ends its global routing with an incremental session
without edits, which reroutes only where the routes in memory are over
capacity. The router marks every gcell that this last route leaves over its
adjusted capacity, with the overflow in tracks, and writes no marker when
none is. The stage writes these markers to ``reports/5_route_overflow.tsv``,
prints their sum (``route: global route overflow 0 tracks``) and stops before
detailed routing on an overflow or on a file that can't be read.
``ROUTE_OVERFLOW_ALLOWED=1`` lets a trial go on past an overflow, never past
an unreadable file. ``make signoff`` reads the file of the build again, and
``make check-overflow-variants`` runs the check on the files of
``tests/cases/overflow``: the clean route passes, while a route 125 tracks
over, a missing file and six files in other forms fail.

Each own check is made to fail once on a damaged input before it is trusted.

Gate equivalence
----------------

The clock gates that follow the rule of *Microarchitecture of brg_vcore*,
"Clock gates and resets", give the gated design the state and outputs of the
ungated one, and ``make gate-equivalence`` proves this unit by unit. Each
proof compares two copies of a unit in one model: the ungated form, whose
``icg`` passes the clock unchanged, and the RTL, whose ``icg`` holds the
kit's ``sg13g2_slgcp_1`` with its latch. The clock is an input of the model,
so one clock takes two steps or more. The reset is asserted in the first
step and free after it, ``scan_en`` is held at 0, and every other input is
free in every step. Property directed reachability proves that the outputs
are equal in every reachable state, so a proof needs no depth bound. Every
unit has a faulty copy in ``tests/cases/gate_equivalence`` that must end in
a counterexample, and a proof that ends without a verdict fails the check.

Two proofs are bounded attempts: ``tu_pack`` on its outputs, and
``pkt_parse`` against its copy with the ``loop_keep`` mutant (see
"Sign-off checks"). Each reports UNDECIDED when it reaches the time-out of
1,200 s (``PROOF_TIMEOUT``), which does not fail the check, and stays listed
as unproven. A counterexample or an error in either still fails, and so does
a faulty copy of either that is not refuted. Both units reset every flop, so
both copies start from one state, and signal correspondence merges the
registers that they share before the search.

The figures below come from one ``make gate-equivalence THREADS=3`` at
commit 7f02594 (1,202 s) and, beside it on the same machine, the same script
with ``STAGE_BYTES=24 UNITS=tu_pack`` (1,005 s). A later run of that script
with ``STAGE_BYTES=32`` (1,301 s) gave the rows at 32 bytes. Frames are the
deepest that pdr opened, and a step is half a clock or less. A longer run of
both bounded attempts with ``PROOF_TIMEOUT=2700`` stopped undecided as well,
``tu_pack`` at 48 bytes at frame 21 and ``pkt_parse`` at frame 7, with both
faulty copies refuted (2,702 s). On the release 2.1 tree (``STAGE_BYTES``
24 by default), one ``make gate-equivalence THREADS=3`` beside a full
sign-off run on the same machine stopped ``tu_pack`` undecided at the bound
(1,203 s in all), with every other result as in the table. The proof at 24
bytes therefore stands on the one run of the table, whose 933 s lie close to
the bound, and the check does not prove it on each run.

On release 3.1, whose ``evt_count`` adds up to two events in a clock, the
``make signoff`` of run r29 proved ``tu_pack`` at 24 bytes in 694 s (frame
40) beside the sign-off run, and both ``evt_count`` proofs in 1 s or less
(frames 17 and 18), with every faulty copy refuted; the ``loop_keep`` attempt
stayed undecided at 1,201 s. On release 3.2 the ``make signoff`` of commit
c7d959a proved ``tu_pack`` in 1,079 s, and that of commit 7b6aa87 (run r30),
on the same RTL, stopped it undecided at 1,201 s, with every faulty copy
refuted in both.

====================================  =========  ======  ==========  ==============================
job                                   method     frames  time        result
====================================  =========  ======  ==========  ==============================
``tu_pack``, ``STAGE_BYTES`` 48       scorr,pdr  20      1,201 s     undecided at the bound
``tu_pack``, ``STAGE_BYTES`` 32       scorr,pdr  17      1,201 s     undecided at the bound
``tu_pack``, ``STAGE_BYTES`` 24       scorr,pdr  38      933 s       proved
``pkt_parse`` against the mutant      scorr,pdr  7       1,201 s     undecided at the bound
``ring_node``                         pdr        77      112 s       proved
``lane_enc``                          pdr        17      23 s        proved
``lane_merge``                        pdr        16      1 s         proved
``evt_count``, DSI events             pdr        19      0 s         proved
``evt_count``, link events            pdr        19      0 s         proved
``tu_pack.rot_without_zero``, 48      scorr,pdr  \-      75 s        counterexample at step 22
``tu_pack.rot_without_zero``, 32      scorr,pdr  \-      98 s        counterexample at step 30
``tu_pack.rot_without_zero``, 24      scorr,pdr  \-      71 s        counterexample at step 36
``pkt_parse_loop_keep.keep_dropped``  scorr,pdr  \-      33 s        counterexample at step 42
``ring_node``, two faults             pdr        \-      6 and 17 s  counterexample at step 7 and 9
``lane_enc``, three faults            pdr        \-      2 to 7 s    counterexample at step 4 to 6
``lane_merge``, one fault             pdr        \-      0 s         counterexample at step 4
``evt_count``, one fault each         pdr        \-      0 s         counterexample at step 2 and 4
====================================  =========  ======  ==========  ==============================

The faulty copy of ``tu_pack`` opens its rotator gate only for real
columns, so that zero columns leave the last word in the rotator. That of
``pkt_parse`` drops the load of the running checksum for a new payload that
continues into the next word.

``tu_pack`` gates the byte rotator (``rot``) and the staging window
(``win``), whose bytes above the window level the ungated registers would
replace in every clock, so the two forms differ register by register and
only the outputs are compared. With every input free they differ at the
outputs as well. In a trial without assumptions, plans with a row start on a
data clock consumed window bytes that no read had delivered, and the two
forms handed on different stale bytes. The proof therefore assumes three
rules of the raster and ``rb_read`` (in
``tests/cases/gate_equivalence/assumptions``), which stay unproven for them:

* no row starts in a clock with data;
* the window level plus the columns taken in a clock never falls below the
  bytes that the plan of that clock consumes;
* in a clock that takes no column, the level covers the bytes that the plan
  needs.

The second and third rules are what the read decision and its zero columns
are built to keep (*Microarchitecture of brg_vcore*, "Staging window"). Each
was added after a counterexample that broke it, the third after one in which
a plan needed bytes past the line end with no column ready. Under the three
rules the outputs are proved equal at ``STAGE_BYTES`` 24, and the proofs at
32 and at 48, the window of ``brg_vcore`` in release 2.0, stopped undecided
at the bound (table above). ``make gate-equivalence STAGE_BYTES=24`` runs the check
at 24 bytes.

The other load-enable gates stay unproven. Trials of ``raster``,
``lane_align`` and ``rb_write`` in the same set-up, with every input free,
found their outputs different within three clocks, each in seconds
(``cfg`` at step 2, ``head_data`` at step 4, ``a_din`` at step 6). Their
gate is the only load enable of registers that drive an output directly, so
the ungated form shows every new input at once, and a proof on their
outputs would have to compare each output only where its valid or enable
says that it is used. ``cdc_handshake`` (two clocks), ``rb_read`` (capture
flops without a reset) and the gates of ``pkt_parse`` with ``pkt_crc`` (word
hold, window, decode, output, running checksum and compare) were not
tried.
