Design review
=============

Before design work the architecture plan was checked against the
requirements by working concrete cases through it: rates and sizes against the
buffer and the floorplan, timing budgets across corners and clock domains, the
clock and power plans, resets of one domain alone, and lost or damaged input.
Only faults that a failing case could show were kept. The plan was then fixed,
and a second check of the fixed plan found the cases S1 to S6. No requirement
was eased. Each fix is part of the specification and each case has a
covering bench run, regression or sign-off check.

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
       the four bench figures met. The model's ``test_staging_window``.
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
