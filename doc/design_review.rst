Design review
=============

Before design work the architecture plan was checked against the requirements
by working concrete cases through it: rates and sizes against the buffer and
the floorplan, timing budgets across corners and clock domains, the clock and
power plans, resets of one domain alone, and lost or damaged input. Only faults
that a failing case could show were kept. The plan was then fixed, and a second
check of the fixed plan found the cases S1 to S6. No requirement was eased. The
later change of the floorplan and the clock tree (macros paired by word bits,
the 60 um column gap, a read address per column, tree buffers moved to their
loads and the drawn trunk ends) was checked the same way on two routed builds
of the changed floorplan, one of the previous netlist and one of the current
netlist, and gave the cases F1 to F3. F1 and F2 are fixed in the plan and
the flow. F3 is fixed in part, with the overflow that is left listed as open
(*Runs*, r11 and r12). Every other fix is part of the specification, and each case has a
covering bench run, regression or sign-off check. A check of the column
reads that closed R2 found the case R2a (see "Column reads" below). The
release 1.1 change was checked the same way and gave the cases P1 to P9 (see
"Lane polarity" below), whose fixes are still open.

The bench runs are those of the sign-off bench (``workload``, ``wuxga2``,
``one_lane``, ``errors``, ``flow``, ``ppm``, ``linkup``, ``rst_dsi``,
``rst_link`` and ``rst_ring``), described in *Verification plan*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A free-running raster with the link 100 ppm slower than the host lags
       1.67 us (about 711 bytes) per frame, so the 8192-byte buffer overflows
       within ten frames, and at 300 ppm within three. Starting the raster at
       VSS instead fails in the first frame.
     - Frame lock. The raster holds at the end of the vertical back porch
       until the first line of the next frame has reached ``WATERMARK``, and
       goes on at once if it already has.
     - ``ppm``: host and link more than 300 ppm apart over at least 10 short
       frames, with no overflow or underflow.
   * - R2
     - high
     - At ``STAGE_BYTES`` 24 one clock of four-lane RGB888 needs 16 symbols
       that span up to 24 stream bytes. A window refilled with whole 16-byte
       words runs dry inside a data run: after a unit that ends with 3 data
       symbols per lane the full window keeps 12 bytes and cannot take a word
       during the fill, and the next unit then needs 22 bytes with 20 in
       view. No window below 28 bytes holds every run that way, against the
       requirement that throughput holds from 24 to 48.
     - Column reads. Each macro of a bank has its own read address, so the
       buffer is read in 4-byte columns from any column, and the window takes
       as many columns as fit after the bytes that it sends, up to four a
       clock. In the failing case the unit's last clock reads the three
       columns that fit, and the next unit starts with a full window. The
       Python model finds no short run for any window from 24 to 48 bytes on
       one, two or four lanes (*Microarchitecture of brg_vcore*, "Staging
       window"). The window is exactly ``STAGE_BYTES`` bytes.
     - ``tests/regress/run_stage_bytes.sh``: ``fill``, ``workload`` and
       ``wuxga2`` at ``STAGE_BYTES`` 24 and 48, exact rows, no underflow and
       the four bench figures met. The model's ``test_staging_window``. The
       ``window`` run at 48, and R2a below.
   * - R2a
     - high
     - Column reads at a line end. At ``STAGE_BYTES`` 24 to 27 a four-lane
       line whose last pixel group ends past its last word loses the last
       column of that word. With ``H_ACTIVE`` 106 the 318 bytes fill 20 words
       (320 bytes), and the zero pixels of lanes 2 and 3 reach byte 324. The
       clock that would take the last column also needs bytes 320 and 321,
       which no word holds, so the window is short. The column is passed as
       zeros, bytes 316 and 317 go out as zero and every line is counted in
       ``UNDERFLOW``. Lines of 16k + 9 and 16k + 10 pixels (k from 1) fail
       this way at most ``TU_VALID`` values, those of 16k + 9 pixels with a
       false count only, because their lost column is padding.
     - Fixed. When the ready columns end the line, all of them fit and the
       bytes in view still fall short of the need, the packer reads those
       columns and fills the rest of its room with zero columns, which L3
       clears, so the padding goes out as zero pixels and no underflow is
       counted (*Microarchitecture of brg_vcore*, "Staging window", "Line
       end"). The logic is built only below 28 bytes, so the 48-byte netlist
       is unchanged and proven equivalent to the new RTL.
     - ``window`` at ``STAGE_BYTES`` 24, 25, 26 and 27 in
       ``tests/regress/run_stage_bytes.sh``, with every ``line_end`` row exact
       and ``UNDERFLOW`` unchanged over them. The model's
       ``test_window_line_ends`` and ``test_window_line_end_case``.
   * - R3
     - medium
     - 1920x1200 at 60 Hz needs 4 x 154/540 = 1.14 pixels per link clock. An
       accumulator that carries at most once per clock caps the raster at
       135 Mpixel/s, and the buffer overflows within about 8 lines.
     - Each link clock advances the pixel count by floor((sum + 4 MVID) /
       NVID), up to 6 pixels.
     - ``wuxga2`` (``wuxga2_underflows`` 0) and ``workload``.
   * - R4
     - medium
     - Settings that load only in vertical blanking never load before the
       first frame, so training patterns and the first frame's timing never
       take effect after power-up.
     - The link side loads at once while the link is disabled, training, idle
       or held for frame lock, and at the start of vertical blanking while
       video runs. APPLY shows a pending apply.
     - ``linkup``: TPS1 and TPS2 before any DSI traffic. A run that changes
       lane count and M/N while video runs.
   * - R5
     - high
     - A reset at one end of a toggle crossing (the ring reset alone after one
       apply, for example) flips the toggle, and the other end sees a false
       event: reset values applied, a false count or a frame start at
       address 0.
     - Both ends of every crossing are cleared from both domains' resets
       (``xing_reset``, see S2).
     - ``rst_dsi``, ``rst_link`` and ``rst_ring``: each reset alone in
       mid-traffic, checking that no apply, count or frame start is false.
   * - R6
     - high
     - ``rst_dsi_n`` alone at write pointer 0x200 (Gray 0x300) clears two bits
       at different times, so the link side can sample Gray 0x200 (1023) and
       compute 639 words in a 512-word buffer. A short ``rst_link_n`` pulse can
       be missed by the DSI side.
     - The pointers, their synchronizers and the fill logic clear in both
       domains when either reset is asserted, and the far reset is caught
       asynchronously, so a pulse of any width is seen.
     - ``rst_dsi`` and ``rst_link``: resets at a pointer where several Gray
       bits change, and as a 1 ns pulse.
   * - R7
     - medium
     - A line lost to an ECC double error or an early end of transmission, or
       a word dropped on overflow, shifts every later line of the frame
       (4,736 bytes in one case, so that red, green and blue trade places), and
       the last line counts a false underflow.
     - A line record per line, and every row starts at its recorded address.
       A row without its record goes out as zeros and is counted in
       ``MISSING``.
     - ``errors``: an ECC double error and an early end of transmission in
       mid-frame, with the next line checked exactly.
   * - R8
     - high
     - Hold into SRAM port B at the slow corner. ``B_ADDR`` needs 0.97 ns
       plus 0.05 ns uncertainty against 0.45 ns clock-to-output, slack
       -0.57 ns, and about -0.9 ns with an unshared macro clock branch. Fast
       corner repair alone (one delay cell) still leaves -0.26 ns at slow.
       Port A (``A_DIN`` 1.03 to 1.09 ns) is the same.
     - Two delay cells on every SRAM address and data input of both ports and
       one on every enable, placed in the channels. Hold repaired at slow
       and fast. Macro clock pins on the register tree down to the last trunk
       level (*Plan of brg_vcore*, "Hold into the SRAM ports").
     - Sign-off hold at the slow and fast corners in both modes, with the
       worst SRAM input paths shown in the run record.
   * - R9
     - medium
     - The sign-off command holds register clock pins to 150 ps at the typical
       corner. One ``sg13g2_slgcp_1`` driving 8 scan flops over 100 um reaches
       166 ps there (0.26 ns at slow, inside the 0.5 ns limit, so the flow
       never repairs it).
     - The flow's clock transition target is 0.23 ns at the slow corner, and
       a clock gate drives its registers through a buffer or drives at most 5
       close registers.
     - Sign-off's clocks check, and the project's clock report of the worst
       clock pin transition at typical.
   * - S1
     - high
     - The first line of a frame is lost. The hold waits for a line that never
       comes, and the video stops until a reset.
     - Records carry the line number and frame parity. The hold ends on the
       first record of the new frame at or beyond ``V_START``, and a lost first
       line goes out as zeros (*Interface of brg_vcore*, "Raster and
       pacing").
     - A run that loses the first line of a frame and checks that the frame
       after it is exact.
   * - S2
     - high
     - A reset of one domain clears flops asynchronously that feed running
       logic in another domain, which can then capture a glitch or a half
       cleared value.
     - Each end of a crossing gets a synchronous clear from ``xing_reset``,
       which catches the far reset asynchronously and releases the clear 32
       clocks after both resets have ended (*Microarchitecture of brg_vcore*,
       "Crossing rules").
     - ``rst_dsi``, ``rst_link`` and ``rst_ring``, each in mid-traffic and with
       an access in the first cycle after the reset ends.
   * - S3
     - high
     - The read address jumps forward by many words at a line start. Its Gray
       code then changes several bits at once, and the write side can take a
       false free count from it.
     - A separate release pointer moves at most one word per link clock
       towards the read address, and only its Gray code crosses
       (*Microarchitecture of brg_vcore*, "Rate buffer and records").
     - ``errors`` and ``flow``, in which lost lines and overflow make the read
       address jump.
   * - S4
     - medium
     - Start records without a line number shift every row below a lost line
       by one row.
     - Records carry the line number. Older records are discarded, and a row
       without its record goes out as zeros.
     - ``errors``, with the rows after a lost line checked exactly.
   * - S5
     - medium
     - A pending apply copies ring registers that can still change, so one
       apply can load a mix of old and new settings.
     - An apply image in the ring domain is held until both destinations have
       copied it into their holding registers (*Interface of brg_vcore*,
       "Apply").
     - A run that writes registers while an apply is in flight and checks the
       settings that take effect.
   * - S6
     - medium
     - While the raster waits for a stopped host, new settings cannot load,
       because the next load point never comes.
     - A pending apply also loads during the hold for frame lock, and the MSA
       is sent again with the new values before the first active line.
     - A run that stops the host, applies new settings during the hold and
       checks the MSA and the next frame.
   * - F1
     - low
     - The plan counts 400 hold delay cells, one chain of two cells per bit
       shared by the facing pair of a column. Hold repair works pin by pin,
       so most pins get cells of their own. On the previous netlist
       ``u_bank0_m0/A_DIN[3]`` has two ``sg13g2_dlygate4sd3_1`` of its own
       and ``u_bank1_m0/A_DIN[3]`` four cells of its own behind the same
       ``sg13g2_buf_2``. The SRAM inputs
       carry 454 hold cells (416 on ``A_DIN`` against 256 planned, 11 on
       ``B_ADDR`` against 64 and 6 on the enables against 16) and the block
       1,115. The current netlist gives 398 and 1,197. The area table also
       leaves out the 2,048 tie cells of the tied SRAM pins, so it holds
       0.007 mm2 where the layouts have 0.031 and 0.033 mm2.
     - The plan describes the repair as the flow runs it (per pin, at the slow
       and fast corners, 0.1 ns margin) and takes the hold and tie cells into
       the area table from the routed count. Hold into the SRAMs is met, so
       the flow stays as it is.
     - Sign-off hold at slow and fast (+0.344 and +0.070 ns on the previous
       netlist), with the worst SRAM inputs (``A_DIN`` +0.494 ns at slow,
       ``B_ADDR`` +0.084 ns at fast) and the count of their delay cells in
       the run record.
   * - F2
     - high
     - The router does not keep the drawn trunk ends. On the current netlist
       the trunk check fails with 3 problems. The end of ``clock_sram_net_12``
       at ``u_bank1_m2/A_CLK`` was routed again, with its Metal3 to Metal4
       via at y = 417.06 um where the drawn stack stands at 417.40 um, and
       2.3 um of it is Metal4 at 0.20 um. ``clknet_2_0__f_lclk`` has a piece
       of Metal5 at 0.20 um in the upper channel (F3).
     - After detailed routing the flow compares every trunk net with the rule,
       draws a changed end again and routes only those nets once more. The
       stage fails if a narrow piece is left. Fixed wires are no way out,
       because they stall the router.
     - ``scripts/check_trunks.py`` on every routed DEF (pass in r11 and
       r12), and ``flow/trunk_tapers.tcl``, which stops the route stage on a
       taper that it cannot route again.
   * - F3
     - medium
     - The plan gives the channels to the SRAM interface, but the placer also
       fills them with link and DSI logic. On the current netlist the
       channels hold 112 ``u_raster`` flops, 34 of ``u_link_cfg_xfer`` and
       12 of ``u_lane_align2``, and 262 nets cross the east mouth of the
       upper channel (126 of its 142 Metal3 tracks, 90 on Metal5), where the
       SRAM interface needs at most 158 (16 read address, 8 enable and 128
       capture output nets, clock and scan). Global routing overflows by
       2,007 tracks (906 on the previous netlist), its worst gcell is 133 %
       at (1684.8, 806.4) um in that mouth, and it dropped the trunk rule of
       92 clock nets to relieve congestion (none on the previous netlist).
     - Four cell-free rows along the SRAM pin edges, two-cut rail stacks
       under the TopMetal1 straps and global routes without slack weights
       took the overflow to 13 tracks and the dropped trunk rules to none
       (*Runs*, r11). A fence that keeps other logic out of the channels was
       not built, and the last 13 tracks, 10 of them in the corner below the
       lower east SRAM, stay open in the pending list.
     - The global route of r11 and r12 (13 tracks, no trunk rule dropped) and
       the trunk check (pass).

These cases of the change held. At each mouth a channel's SRAM interface needs
74 nets on the write side (8 address, 64 data and 2 enable nets) and at most
158 on the read side, against 142 Metal3 and about 136 Metal5 tracks (195 after
the router's 30 % adjustment), and the previous netlist routed with 151 to 206
nets there and no violation. The column gap is 59.89 um as placed, because the
macro origins snap to the site, which gives 124 tracks on each of Metal2 and
Metal4. At most 163 nets cross it beside a macro row, and at most 90 on one
layer. The TopMetal1 straps in the gap (``VDD`` at 970.58 to 974.58 um, ``VSS``
at 995.58 to 999.58 um) drop via stacks only on the channel and bank gap rows
(31 stacks), and the Metal5 macro straps end inside the macros (at 951.09 and
1020.58 um), so the gap's vertical layers are free beside the macro rows. Over
the macros about 245 Metal5 tracks per row are left between the straps of the
two nets. Insertion delay at the slow corner with the derates is 1.404 to 1.585
ns at every ``A_CLK`` and 1.896 to 2.015 ns at every ``B_CLK`` on the previous
netlist, with one buffer moved and six cells hung on another driver, and at
most 2.046 ns for ``lclk`` on the current netlist. The SRAM read path keeps
+0.810 ns at slow (``u_bank0_m0/B_DOUT[5]``), above the 0.3 ns at which the
plan falls back to interleaved banks. The channels are filled to 62 to 70 %.
Static IR drop was not checked on either build.

Column reads
------------

The column reads of R2 were worked through the cases that the worked case of
*Microarchitecture of brg_vcore*, "Staging window", and its window model leave
out. The model's ``window_line`` follows one line clock by clock through the
read side and the packer as the RTL decides them, with the ready columns of
the first and last words and the line end waiver, and checks every byte that
the lane mapper takes. Bench runs at other ``STAGE_BYTES`` values use
``tests/regress/run_stage_bytes.sh`` with ``STAGES`` and ``RUNS`` set. The
counts of reads that span two words, both banks or the wrap from word 511 to
word 0 come from a copy of the RTL with counters added, which is not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - case
     - stimulus and result
     - shown by
   * - line end past the last word
     - Four lanes, ``H_ACTIVE`` of 16k + 9 or 16k + 10 pixels. Failed at
       ``STAGE_BYTES`` 24 to 27 (R2a) and holds there after its fix. Holds
       from 28, where the logic is unchanged.
     - ``window`` at 24 to 28 and 32, ``test_window_line_ends``
   * - line end inside the last word or column, line shorter than one word
     - Every length from 1 to 200 pixels on one, two and four lanes at
       ``TU_VALID`` 17.1, 43.1, 47.5 and 64. Holds.
     - ``test_window_line_ends``
   * - read one word behind the write, first read of a line
     - Four frames of one 960-pixel row on four lanes, read from the first
       written word at 105% of the rate of a host slowed to 18.75 MHz, with
       older lines beyond the write. The read sits at a word with an upper
       read column while only that word is written about 390 times in the
       run. Holds at 24, 28 and 48: rows exact except for the zeros after the
       one underflow of each row.
     - ``window``
   * - buffer wrap and bank change inside one read
     - Reads whose columns span two words, both banks, or words 511 and 0
       occur in every four-lane and two-lane run (2 to 46 across both banks
       and 2 to 23 across the wrap per run), at 24 and 48. All rows exact.
     - ``fill``, ``workload``, ``wuxga2``, ``errors``
   * - one and two lanes, lane count change
     - ``one_lane``, ``wuxga2`` and ``linkup`` (lane count and M/N changed in
       video) pass at 24 and 48. A change between one and four lanes applied
       during the hold for frame lock was not checked, because the eDP monitor
       counts the rows of the last four-lane MSA into the next one-lane MSA,
       and cannot descramble lanes that come into use before their next SR.
     - regression at 24, sign-off bench
   * - underflow, then recovery
     - ``flow`` (a raster that reads ahead of the host with a low watermark,
       then exact rows from the next frame lock) passes at 24 and 48.
     - regression at 24, sign-off bench
   * - reset and clear in mid-line
     - ``rst_dsi``, ``rst_link`` and ``rst_ring`` pass at 24 and 48.
     - regression at 24, sign-off bench
   * - record drop and use while columns are read
     - ``errors`` (lost and cut lines, lost first line of a frame) passes at
       24 and 48.
     - regression at 24, sign-off bench
   * - read budget of 8 link clocks
     - Measured from the clock in which a column address is registered in L1
       to the clock in which the column's first byte leaves on
       ``edp_sym_lN``. A column read into an empty window leaves after 7
       link clocks (``flow`` and ``window``), the depth of the pipeline. The
       window reads a column as soon as it has room, so most bytes wait in
       it: through the fill of a transfer unit (21 to 23 clocks in
       ``workload`` and ``wuxga2``), and from the row start for the first
       three words of a row (82 clocks in ``workload``, 107 in ``wuxga2``).
       The largest figure is 27 to 345 clocks per run, so the budget is not
       met as stated. This check does not show whether the pacer's margin
       holds with these early reads. The underflow counts stay at what each
       run causes on purpose (0 in ``workload`` and ``wuxga2``, and over the
       full frame of r10).
     - ``make read-budget``: open in release 1.0, largest 345 clocks
       (``flow``), 107 (``wuxga2``); release 2.0 reads late and measures 7
       to 8 in every run ("Read budget" below, run r18)
   * - other ``STAGE_BYTES`` values
     - ``fill``, ``workload`` and ``wuxga2`` pass at 27, 28, 32 and 47, and
       ``one_lane`` at 27, 28 and 32. The whole ``window`` run passes at 25,
       26 and 27 after the fix of R2a, and at 28 and 47. The bench was not
       run at 40, where the model holds, as at every value from 28 to 48 on
       every lane count.
     - regression with ``STAGES``

Lane polarity
-------------

The release 1.1 change (*Interface of brg_vcore*, "Lane polarity",
*Microarchitecture of brg_vcore*, "Lane polarity", and *Plan of brg_vcore*,
"Release 1.1 ECO", as they stood at commit 616eaac) was worked through
against the interface, the release 1.0 RTL and the routed release 1.0
database of run r12. Each case was followed clock by clock through the
raster, the packer and the lane encoder as the RTL decides them. The layout figures come from the sign-off timing of r12, from
queries of its database, and from a trial in the timer on that database with
its extracted parasitics, in which one polarity register, five
``sg13g2_buf_4`` and 40 ``sg13g2_xor2_1`` were added to each lane and the new
nets had no wire. The trial is not kept. No patched RTL, bench run or ECO
layout was built. The ECO stage and the make targets that the table names
(``make eco``, ``make eco-signoff-own``) belong to that commit. Release 2.0
has the polarity logic in its RTL and covers it with the ``polarity`` run
and the gate equivalence of ``lane_enc``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 29 23

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - medium
     - Four lanes with ``LANE_POLARITY`` 0x4, then one apply during video
       with two lanes and ``LANE_POLARITY`` 0x0. Lane 2 leaves use after the
       BS that ends the last active line, which still goes out inverted. The
       interface says both that the first word formed after the load has the
       new polarity (lane 2 then holds 0x2AA in each symbol) and that a lane
       going out of use keeps the polarity of its last word in use (0x155).
       The planned ``l6_invert`` loads whenever the L6 gate is open, which it
       still is in the first clock with ``lane_en`` low, so lane 2 holds
       0x2AA. With
       one lane and an apply of ``LANE_POLARITY`` 0x2 in idle, the L6 gate of
       lane 1 stays shut and lane 1 keeps 0x2AA, where the ungated
       ``lane_enc`` would send 0x155. The gates then no longer keep the
       ungated state and outputs (*Microarchitecture of brg_vcore*, "Clock
       gates and resets").
     - The interface states that a lane with ``edp_en_lN`` low sends D10.2
       in the polarity of its last word in use, uninverted after a link
       reset, and that a new polarity reaches a lane with its first word in
       use. ``l6_invert`` loads ``sym_invert`` only while ``lane_en`` is
       high, so the gated and ungated forms agree, and the sequential
       equivalence of ``lane_enc`` with its ungated form is run again.
     - ``polarity``: lane count changes from four to two and from two to
       four at one load, with the polarity of the leaving and entering lanes
       changed, and a polarity apply in idle on a lane out of use. Every
       word of an unused lane is compared (0x2AA or 0x155 in each symbol,
       ``edp_en_lN`` low). ``make gate-equivalence``, which proves the
       patched ``lane_enc`` equal to its ungated form from reset and refutes
       a copy whose ``l6_invert`` loads whenever the L6 gate is open.
   * - P2
     - low
     - ``LANE_POLARITY`` 0x1 applied during video, and ``rst_ring_n``
       pulsed while APPLY bit 1 reads 1. The link side's copy survives the
       ring reset, because its pending bit clears only at a load or at
       ``rst_link_n``, so lane 0 inverts from the VB-ID word after the next
       vertical blanking BS while ``LANE_POLARITY`` reads 0x00. The
       interface only says that the link side keeps the settings that it
       last loaded, and gives no outcome for a ring reset that meets an apply
       whose request the link side has not yet taken, which can then be
       taken or lost. Once an apply has been made, a write to
       ``LANE_POLARITY`` without APPLY also takes effect after
       ``rst_link_n``, when the ring side applies its registers again,
       although "Lane polarity" says that a write takes effect only through
       APPLY.
     - The Resets table says that a copy already taken by the link side is
       loaded at its load point after ``rst_ring_n``, and that an apply in
       flight at a ring reset may be taken or lost, so software applies
       again. "Lane polarity" names the apply after ``rst_link_n`` as the
       second way in which a write takes effect.
     - ``polarity`` in the ring reset run: the waiting copy and the ring
       reset as above, lane 0 checked from the VB-ID word on and
       ``LANE_POLARITY`` read back as 0x00. In the link reset run, a write
       without APPLY before the reset and the polarity after it.
   * - P3
     - medium
     - The ECO plan joins each new register to a chain but says nothing of
       its scan enable. ``scan_en`` reaches the flops through leaves of at
       most 8 loads within 120 um, and 668 of the 779 leaves carry 8. Every
       leaf that serves the L6 registers of the four lane encoders,
       ``lane_en`` of the packer and the ring node's ``cfg`` is full, so 12
       of the 48 new registers (``l6_invert``, ``sym_invert`` and
       ``cfg.lane_polarity``) find no place beside their neighbours. The
       nearest leaf with room is 145 um from the L6 registers of lane 2 and
       114 um from those of lane 0, and 109 of the 115 buffers above the
       leaves are full too. On a full leaf the net reaches 9 loads against
       the fanout limit of 8, and a flop left without ``scan_en`` does not
       shift.
     - A scan enable step in the ECO. Each new scan flop takes a leaf with
       fewer than 8 loads within 120 um, else a new ``sg13g2_buf_4`` leaf
       placed beside it on the nearest upper net with room, kept from repair
       as the flow keeps its tree. The stage stops where no upper net has
       room. The ECO of r15 added 7 such leaves.
     - The flow's scan enable report on the ECO database (fanout at most 8,
       slew), sign-off ``electrical``, and the scan shift simulation through
       all eight chains.
   * - P4
     - medium
     - The plan routes the new and changed nets only, but the router also
       takes existing wires, and in the full route it did not keep the drawn
       trunk ends (F2). The XOR gates and their buffers go where 29 ``lclk``
       trunk nets run, ``lclk``, ``clknet_0_lclk`` and
       ``clock_sram_trunk_6`` among them (wires within 15 um of the lane
       encoders' L6 and ``edp_sym`` registers). The ECO step has no layer
       hold for trunk nets in detailed routing, no trunk end drawing and no
       taper pass. Without the hold the detailed router took about 6 % of the
       trunk length onto Metal2 and Metal3 (*Tools of the implementation
       flow*, "Files"), where release 1.0 has all of its 43.5 mm of trunk on
       Metal4 and Metal5 at double width.
     - The ECO's routing holds every ``clock_trunk`` net to Metal4 and
       Metal5 with the route stage's hook and routes no trunk net again, so
       the drawn trunk ends stay. The taper pass is not run, and the trunk
       check on the ECO's DEF stands in for it: all 43.5 mm of trunk are on
       Metal4 and Metal5 at double width after the ECO (r15).
     - ``scripts/check_trunks.py`` on the ECO's DEF (``make
       eco-signoff-own``) and sign-off ``routing``.
   * - P5
     - medium
     - The plan names no sign-off configuration of the ECO and no
       ``[frozen]`` table, which the requirements ask for. Without one the
       check has nothing to judge, as in r12. With the release database as
       its start, ``placement`` fails on each filler cell taken out for a new
       cell (the route stage places 70,241 of them), ``clock_tree`` fails on
       each of the 48 registers added to a leaf net, and ``logic`` and
       ``netlist`` fail on the new registers and gates by design. ``equiv``
       and ``rtl`` fail while they read the release synthesis and the
       release RTL.
     - A configuration of its own that includes the locked limits, with
       ``files.synth`` the synthesis of the patched RTL, a design
       description of the patched copy, and a ``[frozen]`` table whose start
       is the release DEF. It keeps ports, placement, clock tree, pins, pin
       order and outline, with the removed fillers and the 48 new registers
       under ``except`` and the reason. Logic, netlist, base layers and
       wires are left out, because the ECO adds registers and gates and
       routes them.
     - Sign-off ``frozen`` (``cells_moved`` 0, ``cells_removed`` only
       fillers), ``equiv`` and ``rtl`` on the ECO configuration.
   * - P6
     - low
     - The plan fixes the bit order only for ``link_cfg_t`` and
       ``link_cmd_t``. If ``lane_polarity`` goes beside ``lane_code`` in the
       packer's ``frame_t``, as its table suggests, every field above it
       moves up by 4 bits. The patched synthesis then names the release's
       ``frame_l3[16]`` (the MSA flag) ``frame_l3[20]`` and gives the
       release names ``frame_l3[15:12]`` to polarity bits. The new registers
       cannot take their synthesis names unless 60 release registers of
       ``frame_l1`` to ``frame_l5`` are renamed, which ``[frozen]`` placement
       counts as removed.
     - ``lane_polarity`` is declared first in ``frame_t`` too (bits 27:24),
       and the microarchitecture says so for every structure that carries
       it.
     - Sign-off ``frozen`` (no release register removed) and ``equiv``.
   * - P7
     - low
     - The chains keep their count and order but not their lengths, which
       *Integration of brg_vcore* gives to the chip ("Scan and test").
       ``l6_invert`` and ``sym_invert`` join chain 2, which holds every L6
       register of the lane encoders and ``lane_en``, so chain 2 grows from
       738 to at least 746 flops and a full load from 739 to at least 746
       shift clocks. Chain 7 grows from 708 to 716 with the ring registers. A
       test program made from the release notes shifts too few clocks.
     - The ECO writes the chain file anew, the scan shift check reads it,
       and the integration notes take the chain lengths, the flop count
       (5,618) and the full load (755 shift clocks) from it (*Integration of
       brg_vcore*, "Release 1.1").
     - The scan shift simulation of the ECO netlist through all eight chains
       with the new chain file, and the chain table of the integration
       notes.
   * - P8
     - low
     - The plan says that the 48 new registers add about 0.3 % to the
       register count. Release 1.0 has 5,570 registers, so they add 0.86 %.
       With the 160 XOR gates and at least 20 buffers the ECO adds about
       0.6 % to the 38,067 placed cells.
     - The plan gives 0.86 %, and the ECO's run record gives the cells added
       from sign-off's ``cells_added`` (331, or 0.87 % of the released
       cells, in r15).
     - The register count of the ECO netlist (5,618) in its run record.
   * - P9
     - medium
     - The sign-off bench has 12 runs, ``workload`` to ``window``, the most
       that the sign-off command accepts. A run of its own for the polarity
       cases would be the thirteenth and fail the ``design`` and ``bench``
       checks.
     - The polarity cases join existing runs (applies in every link state
       and during the hold in ``linkup``, unused lanes in ``one_lane``,
       resets in ``rst_link`` and ``rst_ring``), or two runs are merged, and
       the bench stays under 40 seconds. ``polarity`` in this table names
       those cases.
     - Sign-off ``design``, ``bench`` and ``mutants`` on the ECO
       configuration, with mutants on ``l6_invert`` and the polarity bits of
       ``frame_l1`` to ``frame_l5`` caught.

These cases of the change held. The polarity bit goes with the command from
the raster through ``frame_l1`` to ``frame_l5``, ``sym_invert`` and
``l6_invert``, beside ``lane_en``, so each word has one polarity. At a load in
vertical blanking the BS formed in the load clock goes out with the old
polarity and lane count, and the VB-ID word and the MSA after it with the new
ones, as do the BS and the MSA that a load during the hold sends. Loads while
the link is disabled, training or idle take effect from the next word, which
in TPS2 can fall inside the 10-symbol sequence but never inside a word. A lane
that comes into use at a load takes the new polarity with its first word,
because its L6 gate opens with ``lane_en``. The SR cadence, the scrambler and
the running disparity see only uninverted symbols. ``rst_link_n`` clears
``l6_invert`` and the ``edp_sym`` registers to uninverted D10.2 with
``edp_en_lN`` low, and the polarity returns with the apply after the reset.
``rst_dsi_n`` leaves the link settings alone, and a ring reset after an apply
leaves the lanes inverted while ``LANE_POLARITY`` reads 0, as ``CTRL`` does.
Address 0x21 is decoded on all 8 bits like the other registers, bits 7:4 read
0, ``VERSION`` changes two bits of the read at 0x01, and the other unused
addresses still read 0 with status bit 0 set.

In the trial the worst setup slack at the ``edp_sym`` registers goes from
+1.622 ns to +1.426 ns at the slow corner. The new path from ``l6_invert``
through a buffer and an XOR gate has +0.205 ns of hold at the fast corner and
+0.537 ns at the slow one, and the worst slacks of the block (+0.596 ns setup,
+0.047 ns hold) do not change. The trial leaves out the wire of the new nets,
so its hold figures are low and its setup figures high by that wire's delay.
The ``edp_*`` port paths start at the ``edp_sym`` registers, which keep their
places, clock and output wires, so the port slack of *Integration of
brg_vcore*, "Port timing" (+2.719 ns setup at slow, +0.262 ns hold at fast)
stays. The XOR delay falls on the path from L6 to L7, not on the port path.
Within 10 um of the ``edp_sym`` registers of each lane 38 to 46 % of the area
is filler, with 140 to 177 gaps of an XOR gate's width within 15 um of them,
against about 46 new cells a lane. Five ``sg13g2_buf_4`` take each polarity
bit to its 40 XOR gates at a fanout of 8. Every new register finds a clock
leaf of its own clock or gate with 1 to 7 free places (beside the L6
registers, ``cur``, both handshake registers, ``cfg``, ``cmd_q``,
``frame_l1`` to ``frame_l5`` and ``lane_en``), so no leaf buffer and no trunk
net is added for the clocks. Each one with a reset finds a reset net with
room. The
chains stay under 800 flops, because chain 2 gains at most 40. The trial does
not extract the added clock pins, so the latency change of the leaves that
take a new register was not checked, nor were antennas, DRC or IR drop after
an ECO route.

Read budget
-----------

The release 2.0 read rule (*Microarchitecture of brg_vcore*, "Link pipeline",
"Staging window" and "Line end", and *Plan of brg_vcore*, "Link latency") was
worked through at commit 3f11cc5 against its parent design at ee8fa02. Each
case was followed clock by clock through the raster, the plan stages P1 and
P2, ``rb_read`` and the packer as the RTL decides them, and checked in the
model's ``window_line`` and ``window_shortfalls``. The sign-off bench
(``--only lock,design,bench``) ran on 3f11cc5 and its ``polarity`` run also
on ee8fa02. ``make read-budget`` ran with its fault copy on 3f11cc5. The
scripts that drove the model and the bench copies with added prints that
placed B1 and B2 are not kept. Area and timing come from synthesis of the
whole block at both commits at the slow corner, with wires estimated by
fan-out and no repair. No placement, routing or gate-level run was made, and
the ``STAGE_BYTES`` regression at 24 and 32 and the full frame were not run
on the bench, so those sizes rest on the model alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 27 23

   * - case
     - severity
     - failing case or the case worked
     - fix or reason for none
     - covered by
   * - B1
     - high
     - The read budget is not met as measured. ``make read-budget`` counts
       each column to the clock in which byte 0 of the column leaves, and
       gives a largest figure of 20 in ``workload``, 17 in ``wuxga2``, 23 in
       ``flow`` and ``window``, 20 or 21 in ``errors``, ``ppm``, ``linkup``,
       ``meet`` and the three reset runs, and 9 in ``fill``, so 12 of the 13
       runs are over 8. Only ``one_lane`` keeps 7. In ``workload`` 1,328 of
       23,040 columns are over. The first is the column of row bytes 68 to
       71 (word 4, column 1), whose address is registered at link clock
       6039. Byte 69 is the first symbol of lane 3 in its pixel group and
       leaves before the unit's fill, and byte 68, the last symbol of lane
       2, leaves at clock 6059, 20 clocks after the read. The model and the
       documents count instead to the first byte of a column that leaves,
       which gives 7 and 8, so model and RTL do not agree on the figure.
       With 4-byte columns on two and four lanes no read schedule meets
       the measured definition at such unit ends, because a column must be
       read before the byte of it that leaves first, and a unit that ends
       after the first symbol of a group sends its other bytes a fill
       later.
     - Fixed in the measurement. A column's data is needed from the clock
       in which its first byte leaves, whichever byte that is, and that is
       the clock on which the pacer's margin rests. The probe now counts to
       the first of the column's bytes to leave and checks that byte
       against the capture flops, as the model does. Every bench run then
       measures 7 to 8 link clocks.
     - ``make read-budget`` (PASS, run r18), ``test_late_reads``
   * - B2
     - high
     - The ``polarity`` run fails at 3f11cc5 with 4,744 link checks and
       passes at ee8fa02. The bench applies pattern 2 on four lanes and
       turns the monitor to TPS2 200 ns later (44.625 us). The first word
       that each lane then sends is K28.5 D11.6 D10.2 D10.2, positions 2 to
       5 of the TPS2 cycle, because the symbols now leave 2 link clocks
       later against the apply. The monitor takes the first K28.5 that it
       sees as position 0, so from 44.631 us it expects K28.5 where D10.2
       arrives (symbol 2) and D10.2 where the next cycle starts (symbols 8
       and 9), on every lane up to the end of TPS2. The symbols that the
       RTL sends are an unbroken TPS2 cycle, since ``tps_cnt`` counts
       through the load, so the fault lies in the monitor's phase hunt,
       which the extra latency exposes.
     - Fixed in the bench. The monitor takes the cycle's phase only from
       K28.5 D11.6 K28.5 D11.6, so it holds for any pipeline depth. A
       pattern with a wrong symbol or without that start still fails
       ``linkup``.
     - ``polarity`` and ``linkup`` (sign-off bench, pass)
   * - B3
     - low
     - The ``read_budget`` row of ``signoff/pending`` still gives the
       figures and the cause of run r13 (345 link clocks in ``flow``, reads
       as soon as the window has room), which the change no longer has.
     - Fixed. The row left the list with the passing measurement of B1.
     - ``make read-budget``
   * - B4
     - low
     - The worked table in "Staging window" names the clock that reads 4
       bytes before unit 2 "fill, second to last". The model puts that read
       in the last clock of unit 1 (clock 15), when P1 and the command input
       hold clocks 0 and 1 of unit 2 (12 + 24 + 22 - 32 = 14 bytes against
       12 in view). The 12 clocks before it read nothing, as the table
       says.
     - Fixed. The table names the last fill clock.
     - model trace of ``window_clock`` with ``ahead``
   * - B5
     - low
     - *Plan of brg_vcore*, "Link latency", says that every byte is read no
       more than 8 clocks before it first leaves. On four lanes at 200
       pixels and ``STAGE_BYTES`` 48 the model's largest figure per byte is
       13 link clocks at ``TU_VALID`` 43.09, 20 at 17.1 and 39 at 1.0. The
       margin of the table still holds for the model's figure, because
       ``rate_buffer.py`` times each word from the first clock that needs
       any byte of it, and no column of a word is then read earlier than 8
       clocks before that.
     - Fixed. "Link latency" now speaks of each column and the first of
       its bytes to leave, and says why the per-word timing of
       ``rate_buffer.py`` stays valid.
     - per-byte copy of ``window_line``
   * - B6
     - none
     - Row start after long blanking, four lanes. The row start reaches P2
       and clears the level, and nothing is read up to the BE clock before
       the first data clock, which reads 2 columns (6 bytes asked). The
       first data clock has 8 bytes, needs 22 and reads 4 columns, so the
       first columns of a row leave 8 and 7 link clocks after their reads,
       where ``wuxga2`` measured 107 before. The tail and the MSA after a BS
       carry no data symbols, so they read nothing. BE 1 to 4 clocks after
       the row start holds in the model. A row start in the BE clock itself
       is short in its first data clock under both rules, so the change
       does not alter it.
     - Holds.
     - ``workload``, ``wuxga2``, ``linkup``, ``test_window_line_ends``
   * - B7
     - none
     - Transfer-unit end into fill near 1 and near 64 data symbols. Every
       line of 1 to 200 pixels on one, two and four lanes at ``STAGE_BYTES``
       24, 32 and 48, ``TU_VALID`` 1.0, 1.001, 1.5, 2, 3, 62.5, 63 and
       63.999 and BE 1 to 4 clocks after the row start (57,600 lines) has no
       short clock and no wrong byte, and by the model's count no column
       over 8 (8 on four lanes, 7 on one and two). Every unit length after
       every other from a row start (``window_shortfalls`` with ``late``)
       holds at 16, 24, 32 and 48 bytes with the same figures. The unit
       ends are where B1 was measured over 8 before its fix.
     - Holds.
     - model (``window_line``, ``window_shortfalls``), ``test_late_reads``
   * - B8
     - none
     - Last word of a line. With late reads the last columns come in the
       clock whose symbols already span the padding, at every size, so
       ``pad`` is now built for every ``STAGE_BYTES``. At 106 pixels on four
       lanes (``TU_VALID`` 43.09) the lines at 24 and 48 bytes have no
       short clock and no wrong byte, and the zero columns after the line
       is done count no underflow. Lines of 1 to 200 pixels hold at 24, 32
       and 48 (B7).
     - Holds. The bench covers 48 only.
     - ``window`` (line end rows exact), ``test_window_line_end_case``
   * - B9
     - none
     - MSA line and the hold for frame lock. The MSA tail carries no data
       symbols and takes its bytes from ``cfg`` in L5 as before. At a load
       in the BS of the last active line, ``cur`` changes in the next clock,
       so the tail and its MSA carry the new settings at both latencies.
       The hold keeps the raster in its own states and reads nothing, and
       its first row starts as in B6.
     - Holds.
     - ``workload``, ``wuxga2``, ``linkup`` (MSA rows and exact rows)
   * - B10
     - none
     - Lane count and polarity at one load. ``lane_code`` and
       ``lane_polarity`` travel in the plan with their command, so the lane
       enables, the polarity and the lane mapper change in the same word, 9
       link clocks after the command. The read rule decides each clock on
       the plans that it holds, and a change between P2 and the command
       input falls in the BS and tail, which need no bytes.
     - Holds. Every load check of the ``polarity`` run passes; the run
       failed only on B2 before its fix.
     - ``polarity`` (30 loads)
   * - B11
     - none
     - Link reset in mid-row. ``rst_link_n`` clears P1 and P2 with the rest
       of the link side. The crossing clear after a DSI reset lasts at least
       32 clocks and clears ``rb_read`` and the raster, not the packer. A
       row start taken just before it reaches ``rb_read`` 2 clocks later,
       inside the clear, and is ignored, which leaves the same state as the
       earlier row start that the clear undid. The raster takes no row
       while the clear lasts.
     - Holds.
     - ``rst_link``, ``rst_dsi``, ``rst_ring``
   * - B12
     - none
     - Underflow forced by a late write. A short clock passes zero columns,
       and ``rb_read`` skips them, so the line keeps its place. The raster
       counts one underflow per row and clears its flag at the command's
       row start, while the underflow of a plan now arrives 3 clocks after
       its command instead of 1. The 2 clocks before a row start carry no
       data symbols, so no underflow is charged to the next row. With one
       word written every 2 to 6 clocks after the row start the model finds
       34 to 39 short clocks in a line of 200 pixels on four lanes (33 to 39
       with the old rule) and no wrong byte after the last short clock, so
       the line recovers once the writes catch up.
     - Holds.
     - ``window`` (chase), ``flow``, ``errors``, model (``window_line``
       with ``written``)
   * - B13
     - none
     - Window never short, and throughput. The sign-off bench ends with 8.00
       bytes a byte clock in, 16.00 symbols a link clock out and 0
       underflows in ``workload`` and ``wuxga2``, and the probe finds no
       wrong captured byte in any run. The read rule keeps at most 16 bytes
       in the window (5 on one lane and 8 on two), so no window from 24 to
       48 bytes overflows.
     - Holds.
     - sign-off bench figures, ``make read-budget``, ``test_late_reads``
   * - B14
     - none
     - The fault copy with one more stage before ``edp_sym_lN`` is caught
       (``workload`` 8 to 21 against 7 to 20, ``flow`` 8 to 24 against 7 to
       23).
     - Holds.
     - ``make read-budget``
   * - B15
     - none
     - Area and timing of the decision logic. Synthesis adds 427 cells, 106
       registers and 8,970 um2 of cell area (+1.8 %) at ``STAGE_BYTES`` 48,
       of which 94 registers are P1 and P2 and 12 the line end pipes. The
       worst path into the read addresses (``u_rb_read.b_addr_q``) goes
       from -0.736 ns (from ``tu_clk``) to -0.362 ns (from ``plan_s2``),
       because the decision now starts at registers. The rotator registers
       keep +1.068 ns and +1.107 ns, so the ``pad`` term in front of them
       costs no slack there. The synthesis estimate for ``lclk`` goes from
       0.07 ns to 0.15 ns to spare.
     - Holds at synthesis. Placement with the derates, scan flops and clock
       gates was not run, so the start utilization at the locked outline
       is not known here.
     - synthesis of ee8fa02 and 3f11cc5

Memory self-test
----------------

The memory self-test of release 3.0 was checked against the requirements, the
limits, the release 2.1 interface and RTL, and the macro's model, Liberty and
datasheet, and gave the cases M1 to M5. The last column says which of the
tests of *Verification plan*, "Memory self-test", ran on the RTL of commit
58dc080 and what they found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - A start judged on CTRL is taken under live video. After ``rst_ring_n``
       alone CTRL reads 0 while both sides keep their loaded settings,
       software can write CTRL = 0 without an apply, a link copy can wait for
       its load point, and a burst keeps the DSI enable it started with. The
       BIST enables then rise under traffic, which the macro forbids.
     - A start is judged on what each side has loaded: link enable 0 on the
       link side, DSI enable 0 and no burst on the DSI side, and APPLY bits 0
       and 1 clear on the ring side. Each side confirms through its crossing
       before any BIST enable rises. Otherwise the start is refused with its
       reason in MBIST_REASON (*Interface of brg_vcore*, "Memory self-test").
     - The refusals with video running and after CTRL = 0 with no apply
       (``one_lane``), and after a ring reset alone with video running and in
       a burst (``rst_ring``), pass, and the video after them is exact.
   * - M2
     - high
     - The bench has twelve runs, all in use, and never reaches inside the
       design. The macro model has no fault hook and its array cannot be
       forced, so faults cannot be injected from the bench.
     - Memory test cases join existing runs. Each fault class is a faulty
       macro model written for the project and planted in one instance by a
       fault entry of the sign-off configuration, which must fail the bench at
       RTL and gate level. The signed-off runs keep the kit's model.
     - ``make mbist-faults`` reports every class of the faulty model with the
       macro, address, background, element and bits of ``expected.txt`` and
       rejects a wrong row. The sign-off ``faults`` check passed its nine
       entries on commit 9ab58e9, the two gate-level ones on the synthesized
       netlist only (run r26).
   * - M3
     - high
     - ``B_DOUT`` is timed from ``B_CLK`` only and the BIST clock pins carry
       only a pulse width check, so sign-off passes whatever drives a BIST
       clock pin. A BIST clock on a gate or leaf of its own launches reads
       later than ``B_CLK`` on a path with +0.587 ns of slack and fails at
       135 MHz.
     - Both BIST clock pins of every macro are on the same ungated ``lclk``
       net as its ``B_CLK``, so the ``B_CLK`` arc times every BIST read.
     - The clock report lists the three clock pins of every macro on one
       leaf net, and fails on a copy with one elsewhere, at the clock tree
       stage only (run r24). Sign-off slack needs a routed layout of
       release 3.0 and has not run.
   * - M4
     - high
     - March C- reads and writes one word in turn. A pipelined controller, or
       the turn between two elements at the last word, can address one word
       from both ports in one link clock, which the macro does not handle
       and the model hides. Port A's BIST enable switches it between two
       asynchronous clocks.
     - Word i is read in one link clock and written in the next, with an
       idle clock at every element turn. Each port is idle for a clock of
       both clocks before and after its BIST enable changes. Assertions in
       ``rb_mem`` check that the two ports never access one address in one
       link clock and that no functional memory enable is high while, or in
       the link clock before or after, the port's BIST enable is high or
       changes.
     - The assertions of ``rb_mem`` did not fire in any bench run at RTL.
       Gate level has not run.
   * - M5
     - medium
     - ``rst_link_n`` asserts asynchronously and can drop the BIST enables in
       the middle of an access, ``rst_ring_n`` alone clears the ring
       registers while the test runs on, and ``rst_dsi_n`` alone clears the
       buffer pointers while port A is in BIST mode.
     - The interface states the effect of each reset alone on a test in
       progress and on its results. A link reset drops the BIST and memory
       enables together and the word in access may be lost, which the
       emptied buffer allows.
     - ``rst_dsi``, ``rst_link`` and ``rst_ring`` pass: each reset alone in the
       march, then a start in the first ring clock after it that passes.

Memory self-test plan
---------------------

The memory self-test sections of the interface, the microarchitecture and the
plan were read again against the request, with the macro's model, Liberty and
datasheet, looking for failures at limits, with errors and at mode changes.
The cases below are open until their test passes. The last column gives the
bench runs on the RTL of commit 58dc080. The twelve runs of ``design.json``
passed again in the sign-off command's ``bench`` check on commit 16bd5a1
(run r26).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - high
     - Results of an earlier test are read as the new one. After a first
       test has ended with done 1, software writes MBIST_CTRL and polls
       MBIST_STATUS. Done and the old results stay until the start has
       crossed to the link side, been judged and asked of the DSI side, so
       the first poll reads done 1, fail 0 and takes the old pass for the new
       test. A start still in flight (held after ``rst_ring_n``, or in the
       ask state for up to 1024 link clocks) also reads as neither busy nor
       refused.
     - The ring side sets busy and clears its copy of the results in the
       clock of the MBIST_CTRL write, and busy reads 1 until the link side's
       answer (accepted, refused or ended) has returned through the crossing.
     - ``wuxga2`` passes (a second start right after a passing test), and so
       do the second tests of ``mbist_faults``, right after a failing one.
   * - N2
     - medium
     - Results are sampled while they change. The ring side samples results
       whenever the synchronized busy is low, but the link side clears them
       at an accepted start in the clock that busy rises, and writes the
       refusal bit and its reason with busy low. For two or three ring clocks
       the ring copy can take a mix of old and new bits, and keeps it for the
       whole test.
     - The link side raises busy when the start arrives, writes refusals and
       clears results only after busy has been high for three ring clocks at
       the slowest ring clock, and drops busy after the last write as now.
     - ``one_lane`` passes, with ``MBIST_STATUS`` and ``MBIST_REASON`` read
       together after each refusal, and ``mbist_faults`` reads
       ``MBIST_STATUS`` 0x08 alone for a start refused on APPLY after a
       failed test (0x0E until commit 698beaa).
   * - N3
     - high
     - An apply lands after the start was judged. The ring side checks APPLY
       only when it sends the start, and the abort on a loaded link enable is
       given for the march state only. An apply written while the link side
       is in the ask or rise state, or the ring's own apply after
       ``rst_link_n`` racing a start held across that reset (link enable 1
       and DSI enable 0 during training, start in the first ring clock after
       the reset), loads link enable 1 with port B in BIST mode or about to
       enter it.
     - The ring side holds every apply, its own after a link reset included,
       from the sent start until busy falls, and sends a held start only
       after its own apply has completed. The link side refuses with reason 0
       on a load in the ask or rise state.
     - ``linkup`` passes: the apply right behind the start is held until
       the test is done, the start held over ``rst_link_n`` in training is
       refused with bit 0, and TPS1 follows both.
   * - N4
     - medium
     - The buffer is emptied on one side only. When the DSI answer comes
       after the 1024-clock limit, or a refusal turns into a hold because the
       burst ends while the request is high, the DSI side holds, releases and
       clears its write pointer, but the link side refused and kept its read
       pointer. The pointers were equal at a nonzero count, so the link side
       then sees a nearly full buffer and sends stale words as video.
     - The DSI side takes its answer once per request and keeps it until the
       request falls, and both sides empty the buffer after every request
       that reached the DSI side, refused or timed out included.
     - ``one_lane`` passes: the start with ``dsi_byteclk`` stopped is
       refused with bit 4, and the video after it is exact.
   * - N5
     - medium
     - A stopped byte clock hangs the test. In the release state the link
       side waits for the DSI answer to fall with no limit, so if
       ``dsi_byteclk`` stops during a test busy stays set, and every later
       start is refused with reason 3 until a reset. Port A also needs a byte
       clock with the port idle after ``A_BIST_EN`` falls, which the
       interface states as one link clock only.
     - The release has the same 1024-clock limit as the ask, ends with
       aborted and a new reason bit, and leaves the DSI side held until it
       sees the request fall. The interface states the idle rule after the
       fall in byte clocks as well.
     - ``errors`` passes: aborted with reason bit 7, and a passing test after
       the restart. ``MBIST_STATUS`` reads 0x03 for the 1024-clock wait.
   * - N6
     - medium
     - The BIST pins are not all assigned. The microarchitecture names one
       shared address, data and enable set, but not ``A_BIST_BM`` and
       ``B_BIST_BM``, ``A_BIST_REN``, ``B_BIST_WEN`` or ``B_BIST_DIN``. A
       shared write enable on both ports, or an unassigned ``A_BIST_BM``,
       writes through port B or masks port A's writes, and a shared memory
       enable makes the two ports meet on one word in every clock.
     - The pin table of the rate buffer gives every BIST pin: ``A_BIST_BM``
       all ones, ``A_BIST_REN`` 0, ``B_BIST_WEN`` 0, ``B_BIST_BM`` and
       ``B_BIST_DIN`` 0, and separate BIST memory enables for the two ports,
       never high in one clock.
     - The collision assertion did not fire in any bench run at RTL. The
       tie-off lint has not run.
   * - N7
     - low
     - STATUS bit 6 is not tied to an event. If it is set from the
       synchronized fail level it cannot be cleared by a write of 1 until the
       next test, and if it is set on the edge it stays 0 after
       ``rst_ring_n`` while MBIST_STATUS reads fail again. A test aborted
       after a failing read also leaves fail and bit 6 at 0, so the
       interrupt misses a fault that was found.
     - Bit 6 is set once, when the ring side sees done or aborted with a
       failing macro, and the interface states that it is not set again after
       a ring reset.
     - ``mbist_faults`` with each fault class: bit 6 clears, stays clear over
       a ring reset, and ``MBIST_FAIL`` reads 0x40 again. The run still fails
       on N2.
   * - N8
     - low
     - A link reset leaves no trace. After ``rst_link_n`` during a test,
       MBIST_STATUS reads 0 as if no test had been started, so software
       polling done waits for ever.
     - The ring side records an aborted test with a new reason bit when busy
       falls without done or aborted from the link side.
     - ``rst_link`` passes: a link reset in the march reads
       ``MBIST_STATUS`` 0x30 with ``MBIST_REASON`` 0.
