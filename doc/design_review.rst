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
reads that closed R2 found the case R2a (see "Column reads" below).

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
     - The column addresses are registered in L1 and captured in L2 as the
       word was, and the rotator takes the first column in L3, so the read
       address still reaches ``edp_sym_lN`` in 7 link clocks. Found by
       reading the RTL, with no run that measures it.
     - none
   * - other ``STAGE_BYTES`` values
     - ``fill``, ``workload`` and ``wuxga2`` pass at 27, 28, 32 and 47, and
       ``one_lane`` at 27, 28 and 32. The whole ``window`` run passes at 25,
       26 and 27 after the fix of R2a, and at 28 and 47. The bench was not
       run at 40, where the model holds, as at every value from 28 to 48 on
       every lane count.
     - regression with ``STAGES``

