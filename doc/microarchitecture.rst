Microarchitecture of brg_vcore
==============================

This chapter fixes the units, their ports and the rules that the crossings
follow. Types come from ``rtl/brg_pkg.sv``. Every unit has its own file under
``rtl/`` with the module name as the file name.

Units
-----

==============  ============  ================================================================
module          clock         content
==============  ============  ================================================================
brg_vcore       all           top: instances and wiring only
lane_align      dsi_byteclk   one per lane, 8 x 16-bit buffer, burst start, deskew up to 6 clocks
lane_merge      dsi_byteclk   8 bytes per clock in burst byte order
pkt_parse       dsi_byteclk   packet boundaries, ECC, CRC-16, sync events, pixel bytes
rb_write        dsi_byteclk   128-bit words, port A, write pointer, line records, overflow
rec_fifo        both          8-entry flop FIFO of line records with Gray pointers
rb_mem          both          wrapper of the eight SRAMs
rb_read         lclk          read address, port B, 256 capture flops, write pointer sync, release pointer
raster          lclk          link settings, timing, pacing, frame lock, record use, underflow
tu_pack         lclk          bank select, byte rotator, staging window, lane mapper, TU framer
lane_enc        lclk          one per lane, scrambler and 8b/10b
ring_node       rclk          ring protocol, registers, apply image, counters and flags
evt_count       any           event counters with clear and seen bits, one bank per source domain
cdc_sync        any           synchronizer of 2 or 3 stages
cdc_handshake   two           request and acknowledge transfer of a held word
xing_reset      any           synchronous clear of one end of a crossing pair
rst_sync        any           reset synchronizer, bypassed by test_mode
icg             any           clock gate on sg13g2_slgcp_1
==============  ============  ================================================================

Wrapper ports
-------------

.. code-block:: systemverilog

   module cdc_sync #(parameter int WIDTH = 1, parameter int STAGES = 2) (
     input  logic             clk,
     input  logic             rst_n,      // own domain reset
     input  logic             clr,        // synchronous clear, from xing_reset
     input  logic [WIDTH-1:0] d,          // foreign signal
     output logic [WIDTH-1:0] q);

   module rst_sync (
     input  logic clk,
     input  logic rst_n,                  // raw port reset
     input  logic test_mode,
     output logic rst_sync_n);            // asserted at once, released after 2 clocks

   module xing_reset (
     input  logic clk,
     input  logic rst_n,                  // own domain reset, synchronized
     input  logic own_raw_n,              // own reset port
     input  logic far_raw_n,              // reset port of the other domain
     input  logic test_mode,
     output logic clr);                   // synchronous, high while either end is in
                                          // reset and for 32 clocks after

   module cdc_handshake #(parameter int WIDTH = 8) (
     input  logic             src_clk,
     input  logic             src_rst_n,
     input  logic             src_clr,
     input  logic             src_req,    // pulse: take src_data, ignored while busy
     input  logic [WIDTH-1:0] src_data,
     output logic             src_busy,   // from src_req until the acknowledge returns
     input  logic             dst_clk,
     input  logic             dst_rst_n,
     input  logic             dst_clr,
     output logic [WIDTH-1:0] dst_data,   // held until the next transfer
     output logic             dst_valid); // one dst_clk pulse when dst_data changes

   module icg (
     input  logic clk,
     input  logic en,
     input  logic test_en,                // scan_en
     output logic gclk);

   module evt_count #(parameter int N = 4) (
     input  logic           clk,
     input  logic           rst_n,
     input  logic           scan_en,      // test enable of the counter gates
     input  logic [N-1:0]   event_pulse,  // one pulse per clock with events
     input  logic [N-1:0]   event_two,    // the pulse stands for two events
     input  logic [N-1:0]   clear,        // one pulse per clear request
     output logic [N*8-1:0] count,        // saturating, counter i in [8i+7:8i]
     input  logic           take,         // pulse: a snapshot is taken, seen bits clear
     output logic [N-1:0]   seen);        // an event since the last take

``xing_reset`` catches the far reset asynchronously in a first flop that
feeds two synchronizing flops, so a pulse of any width is seen and the clear
that leaves the unit is synchronous to ``clk``. A clear and an event in the
same clock leave a counter at the number of events. The frames counter wraps instead of
saturating; it is given as the last counter of the link bank and the
``evt_count`` parameter ``WRAP_LAST`` selects that.

Crossing rules
--------------

Every signal that crosses between domains is one of these, and nothing else:

* a Gray pointer from a register of its own domain into ``cdc_sync`` (rate
  buffer write and release pointers, record queue pointers);
* a word held in a ``cdc_handshake`` source register, taken in the other
  domain when the request toggle has passed a 3-stage synchronizer;
* a level from a register, through ``cdc_sync`` (link locked, link copy
  waiting, for the STATE and APPLY registers);
* a reset port into ``rst_sync`` or ``xing_reset``;
* the record queue entries, read only between pointers that the synchronized
  Gray pointers qualify;
* the rate buffer, read at least two link clocks after its write completes.

Each end of a crossing pair gets its own ``clr`` from ``xing_reset`` with the
two domains' raw resets. The pairs are link and DSI (rate buffer pointers,
record queue, events of neither), link and ring (configuration, link
snapshots and clears, levels), and DSI and ring (configuration, DSI snapshots
and clears). While ``clr`` is high the end holds its crossing registers at
their cleared values and makes no event, request or acknowledge.

Rate buffer and records
-----------------------

.. code-block:: systemverilog

   module rb_mem (
     input  logic         a_clk,
     input  logic         a_en,          // write one 128-bit word
     input  logic [8:0]   a_addr,
     input  logic [127:0] a_din,
     input  logic         b_clk,
     input  logic [3:0]   b_en,          // read column J
     input  logic [3:0][8:0] b_addr,     // word address of column J
     output logic [255:0] b_dout);       // bank 1 in [255:128], bank 0 in [127:0]

``a_addr[8]`` selects the bank of a write, each of four macros side by side:
macro ``j`` of a bank holds bits ``[32j+31:32j]`` of the word, its column
``j``. Only the addressed bank is enabled. The read port is addressed per
column: ``b_en[j]`` and ``b_addr[j]`` read column ``j`` of word
``b_addr[j]``, and ``b_addr[j][8]`` selects the bank of that column. A read
can therefore start at any column and run into the next word. The column
appears on its 32 bits of ``b_dout`` in the clock after ``b_en[j]`` and stays
until that macro's next read. Byte ``k`` of a word is bits ``[8k+7:8k]``, and
byte 0 comes first in the stream.

The macros are ``u_rb_mem/u_bank0_m0`` to ``u_rb_mem/u_bank1_m3``
(``RM_IHPSG13_2P_256x32_c2_bm_bist``), ``u_bankB_mJ`` being macro ``J`` of
bank ``B``. All their controls are active high, and they are driven as
follows:

===============================  ============================================
pin                              driven by
===============================  ============================================
A_CLK, B_CLK                     ``dsi_byteclk``, ``lclk``
A_MEN                            ``a_en`` and ``a_addr[8]`` selecting the bank, AND ``~scan_en``
A_WEN, A_REN                     1, 0
A_BM                             all ones
A_ADDR, A_DIN                    ``a_addr[7:0]``, the macro's 32 bits of ``a_din``
B_MEN                            ``b_en[J]`` and ``b_addr[J][8]`` selecting the bank, AND ``~scan_en``
B_WEN, B_REN                     0, 1
B_BM, B_DIN                      0
B_ADDR, B_DOUT                   ``b_addr[J][7:0]``, the macro's 32 bits of ``b_dout``
A_DLY, B_DLY                     1
A_BIST_CLK, B_BIST_CLK           ``lclk``, the net of ``B_CLK``
A_BIST_EN, B_BIST_EN             ``bist_en`` AND ``~scan_en``
A_BIST_MEN                       ``bist_a_men`` AND ``~scan_en``
A_BIST_WEN                       ``bist_a_wen``
A_BIST_REN                       0
A_BIST_ADDR, A_BIST_DIN          ``bist_addr``, ``bist_din``
A_BIST_BM                        all ones
B_BIST_MEN                       ``bist_b_men`` AND ``~scan_en``
B_BIST_REN                       ``bist_b_ren``
B_BIST_WEN                       0
B_BIST_ADDR                      ``bist_addr``
B_BIST_DIN, B_BIST_BM            0
===============================  ============================================

Pointers count words modulo 1024; bits ``[8:0]`` address the buffer.
``rb_write`` publishes ``wr_ptr_gray``, the Gray code of the count of written
words, one clock after the word's write. When a line ends in the same input
word that completes a buffer word, the padded remainder of the line is written
in the clock after that word. The record of a line holds the word pointer of
its first word. ``rb_read`` keeps the read address and the read column, which
jump to a record's address and column 0 at a line start, and publishes
``rel_ptr_gray``, a release pointer that moves at most one word per link clock
towards the read address, so its Gray code changes one bit at a time. A word
is released only when the read column has passed all of it. The write side counts as free
``512 - (wr_ptr - rel_ptr)`` words.

A discarded record is popped without a read, so its words are passed over
instead. At a discard the line address takes the discarded record's address,
and until the next record is used it follows the record at the head of the
queue, with the read address one clock behind. The release pointer therefore
frees every word ahead of the first record still queued, and still stops at
the write pointer when that record's words are not yet written. While the
raster holds or waits for its first lock, line ``V_START`` can then always
get ``WATERMARK`` bytes.

The packer reads up to four columns per clock (``read_columns``).
``rb_read`` offers as many as are written and inside the line
(``ready_columns``): four when the word after the read address is also
written, else those up to the end of the current word. Columns that the
packer needs before their write is visible are not waited for. ``rb_read``
passes them as zeros (``skip_columns``) without a read, and the read position
still moves past them, so the row keeps its alignment. The read
address can then run ahead of the write pointer, and the release pointer
stops at the write pointer, so the write side never counts unwritten words
as free.

While the link side's clear is high, ``rb_read`` offers no columns, gives the
line as done and shows no record head. The packer and the raster therefore
take nothing in the clear's first clock from flags and records that were
registered before it, when port B already reads nothing.

.. code-block:: systemverilog

   module rec_fifo (
     input  logic      wclk,
     input  logic      wrst_n,
     input  logic      wclr,
     input  logic      push,
     input  line_rec_t wdata,
     output logic      full,
     input  logic      rclk,
     input  logic      rrst_n,
     input  logic      rclr,
     input  logic      pop,
     output line_rec_t rdata,           // head entry, valid while empty is low
     output logic      empty);

Unit boundaries
---------------

``pkt_parse`` gives ``rb_write`` the pixel stream and events, all on
``dsi_byteclk``: ``pix_valid``, ``pix_data[63:0]`` (byte 0 first) with
``pix_bytes[3:0]`` valid bytes from byte 0, ``line_begin`` (pulse at the start
of an RGB888 payload) with ``pix_start[2:0]`` and ``pix_stop[3:0]``,
``line_end`` (pulse after its last payload byte), ``ev_vss[1:0]``,
``ev_hss[1:0]``, ``burst_abort`` (pulse when a burst is dropped) and the error
events ``ev_ecc_single[1:0]``, ``ev_ecc_double`` and ``ev_crc_error[1:0]``.
``rb_write`` numbers lines from the sync events and gives ``ev_overflow``.

A word can hold two packet headers. ``ev_vss`` and ``ev_hss`` are therefore two
bits wide, bit 0 for the first header of the word and bit 1 for the second.
``ev_ecc_single`` and ``ev_crc_error`` give the number of corrected headers
and of checksum errors in the word, 0 to 2, and the counter adds both in one
clock. A packet with a checksum spans at least 6 bytes, so no word ends more
than two checksums. ``line_begin``
comes with the word that holds the first payload byte of an RGB888 packet, in
which the line's bytes are ``pix_start`` to ``pix_stop - 1``. ``rb_write``
queues a record only after it has seen a VSS. The crossing clear also clears
that state, so after a clear of the buffer the write side waits for the next
VSS.

``raster`` takes ``cfg_data`` (``link_cfg_t``) and ``cfg_valid`` from the
configuration handshake into its holding register, loads it at the load
points of the interface chapter, and gives ``cfg_waiting`` and ``locked``.
It gives ``ev_underflow``, ``ev_missing`` and ``ev_frame``. Values derived
from the settings (line length in words and symbols, the hold line, the
pacing steps) are registered in two stages after a load, and pacing stops for
those 2 clocks. Lane code 3 is taken as four lanes throughout. The raster
gives ``tu_pack`` one registered ``link_cmd_t`` per clock, which names the
kind of the clock's symbols (off, TPS1, TPS2, blank, BS, tail, BE or data),
the step of the tail after BS, the MSA and VB-ID flags, and a row start with
whether the row has a record. No BS starts while the tail of the BS before it
(VB-ID, Mvid, Maud and any MSA) is still being sent. A line's BS waits for the
tail, and the idle cadence's first BS waits with its count at 0 and follows
the tail in the next clock.

``tu_pack`` gives each ``lane_enc`` one registered word per clock:

.. code-block:: systemverilog

   module lane_enc (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,      // test enable of the stage gates
     input  logic        lane_en,
     input  logic [31:0] sym_data,     // symbol 0 (first) in [7:0]
     input  logic [3:0]  sym_k,        // control symbol
     input  logic [3:0]  sym_scramble, // scramble this data symbol
     input  logic [3:0]  sym_seed,     // load 0xFFFF into the LFSR after this symbol
     output logic [39:0] edp_sym,      // symbol 0 in [9:0]
     output logic        edp_en);

``lane_enc`` registers the scrambled word (L6) and the encoded word (L7). The
running disparity starts negative at reset. The LFSR resets to 0xFFFF.

Link pipeline
-------------

======  ===========  =========================================================
stage   unit         register at its end
======  ===========  =========================================================
P1      tu_pack      plan of the clock's command (``plan_s1``)
P2      tu_pack      the same plan one clock later (``plan_s2``)
L1      rb_read      column enables and column addresses, to port B
L2      rb_mem       256 capture flops at the macro pins (in rb_read)
L3      tu_pack      bank select per column and byte rotator
L4      tu_pack      staging window and lane mapper
L5      tu_pack      TU framer: symbols and control flags of each lane
L6      lane_enc     scrambled symbols
L7      lane_enc     8b/10b symbols, ``edp_sym_lN``
======  ===========  =========================================================

``tu_pack`` turns each command into the plan of its clock: the transfer-unit
slots, the bytes that its symbols span (need) and send whole (consume), the
lane phase and the row start. The plan waits in P1 and P2, and the reads for
it are decided as it leaves P2, where the plans of the next two clocks are in
P1 and at the command input. The column addresses are registered in L1 in the
same clock. The macro registers the L1 address on its own clock edge, so L2
captures the word two clocks after L1. A read address therefore reaches the
packer's output register (L5) 5 link clocks after L1, and ``edp_sym_lN`` 7
link clocks after L1. The symbols of a command reach ``edp_sym_lN`` 9 link
clocks after the command, 2 more than with reads decided at the command
input.

The limit of 8 link clocks on which the pacing margin rests is counted for
every column read, from the clock in which L1 registers its address to the
clock in which the first of its bytes leaves on ``edp_sym_lN``. A column used
by the symbols of its own clock takes 7, and one read a clock ahead takes 8.
The first byte to leave is not always byte 0 of the column. On two and four
lanes the bytes of a column go to different lanes, and a transfer unit that
ends inside a pixel group sends some of them before its fill and the rest
after it. On four lanes, for example, byte 9 of a 12-byte group is the first
symbol of lane 3 and byte 8 the last symbol of lane 2, so a unit that ends
after the group's first symbol sends byte 9 before its fill and byte 8 after
it.

The column addresses of a read are the read address for the columns from the
read column on and the next word for those below it, both registered in L1.
The capture flops form eight groups of 32, one per macro, each loaded only
when its macro was read. L3 selects the bank of each column and rotates the
16 bytes so that the first read column lands at the window level.

Staging window
--------------

On four lanes one link clock takes 16 symbols, because pixel ``i`` goes to
lane ``i mod 4``. They span 22 to 24 stream bytes, and the clock sends 12 or
24 of them in the pattern 12, 12, 24 over three clocks (lane symbol phase 0,
1 and 2). The buffer delivers at most 16 bytes per clock, which is also the
rate of a data run. The lane mapper sees the staging window and the bytes
arriving from L3 together, and the window keeps the bytes that are not yet
sent. To hold the rate, the window must keep 6, 10 or 14 bytes after a clock
that leaves the lanes at phase 0, 1 or 2, the bytes that the next two clocks
need beyond the 16 that each of them brings. A clock that finds fewer is
short: ``tu_pack`` then passes zero columns and counts an underflow.

The window is refilled in 4-byte columns, each read as late as the rate
allows. In every clock the packer reads the fewest columns that give the
clock's own symbols their bytes and, with 16 bytes read in each later clock,
those of the next two clocks. With level the window content at the start of
the clock, and need and consume taken from the plans of this clock (0), the
next (1) and the one after (2), the bytes in view after the read must reach
the largest of:

- need 0
- consume 0 + need 1 - 16
- consume 0 + consume 1 + need 2 - 32

The shortfall against level is rounded up to whole columns and capped at four
and at the columns that ``rb_read`` has ready. A clock is short only when its
own need is not in view. A data run on four lanes then reads 16 bytes in
every clock, a clock before the bytes that the third term asks for, and the
window keeps at most 16 bytes after any clock (5 on one lane and 8 on two).
The window is ``STAGE_BYTES`` bytes, of which the late reads use at most 16,
so every size from 24 to 48 holds the rate. The RTL default is 24 bytes.

The table follows a unit of 11 data symbols per lane on four lanes from a row
start, through its fill, into the next unit. Target is the largest of the
three terms, read the bytes taken in the clock, and kept the bytes left after
it.

======================  =====  =======  ====  ======  =====  ====  ====
clock                   phase  symbols  need  target  level  read  kept
======================  =====  =======  ====  ======  =====  ====  ====
before the unit         0      0        0     6       0      8     8
unit 1, clock 0         0      4        22    22      8      16    12
unit 1, clock 1         1      4        23    23      12     12    12
unit 1, clock 2         2      3        23    23      12     12    12
fill, first 12 clocks   2      0        0     0       12     0     12
fill, last clock        2      0        0     14      12     4     16
unit 2, clock 0         2      4        24    30      16     16    8
unit 2, clock 1         0      4        22    22      8      16    12
======================  =====  =======  ====  ======  =====  ====  ====

The 12 bytes kept through the fill are the last third of a pixel group
whose first two thirds left in clock 2. The clock before a unit reads for the
unit's first clock, which needs up to 24 bytes and reads at most 16.

Before release 2.0 the packer read as many columns as the window had room for
after the groups that it sent. That rule sizes the window (the smallest
window is 16 bytes with 4-byte reads, 20 with 8-byte reads and 28 with whole
words) but reads up to a row ahead of the symbols. The case that set the
size is a transfer unit that ends with 3 data symbols per lane while the
window is full. The table follows a unit of 11 data symbols per lane at
``STAGE_BYTES`` 24 into the next unit under that rule, once with whole
16-byte words and once with columns. Level is the window content at the start
of the clock, view the bytes that the lane mapper sees, need the bytes that
the clock's symbols span, and kept the bytes left for the next clocks, with
the amount required where it falls short.

===============  =====  =======  ====  =====  ====  ========  =======  ====  ====
                                       words                  columns
clock            phase  symbols  need  level  view  kept      level    view  kept
===============  =====  =======  ====  =====  ====  ========  =======  ====  ====
unit 1, clock 0  0      4        22    16     32    20        16       32    20
unit 1, clock 1  1      4        23    20     36    24        20       36    24
unit 1, clock 2  2      3        23    24     24    12 of 14  24       36    24
fill             2      0        0     12     12    12        24       24    24
unit 2, clock 0  2      4        24    12     28    4 of 6    24       40    16
unit 2, clock 1  0      4        22    4      20    short     16       32    20
===============  =====  =======  ====  =====  ====  ========  =======  ====  ====

With whole words the full window sends 12 bytes in clock 2 and keeps 12, and
12 + 16 = 28 bytes do not fit in 24, so no word is taken in that clock or in
the fill. The next unit starts with 12 bytes at phase 2 and is short in its
second clock, where it needs 22 bytes with 20 in view. A window of whole words
needs 28 bytes. With columns, clock 2 reads the three columns that fit and the
window is full again when the next unit starts.

The Python model of the block (``window_shortfalls``) runs every unit length
from 1 to 64 data symbols after every window state reachable from a row
start, with the buffer always ready. With late reads (``late=True``) every
unit length may follow every other, the unit's last clocks look into the
next one, and the model follows each column read until the first of its
bytes is sent. The test ``test_late_reads`` runs it on each lane count with
a window of exactly the bytes kept below, which holds every run, and finds
no short clock and no column later than one clock behind its read. A window
one byte smaller overflows.

======  ===========================  =======================
lanes   largest read-to-symbol       most bytes kept
======  ===========================  =======================
1       7 link clocks                5
2       7 link clocks                8
4       8 link clocks                16
======  ===========================  =======================

With the earlier rule no window from 24 to 48 bytes is short either
(``test_staging_window``).

Line end
^^^^^^^^

On four lanes the lanes past the last pixel of a line send zero pixels up to
the end of its last group, so that group can reach past the last word of the
line. With late reads the last columns of a line are read in the clock whose
symbols already span the padding bytes past the last word, which no word
holds, at every window size. The packer then reads those columns and fills
the rest of the columns that it needs with zero columns (``pad``), and L3
clears the columns of the rotated word behind the last read column, so the
padding goes out as zero pixels. The condition is that the ready columns end
the line, that all of them fit, and that the bytes in view still fall short
of the need. Once the line is done, the columns that the packer still needs
are zero columns. Without ``pad`` the model finds an underflow or a wrong
byte at the end of 31 of 1,000 lines on two lanes at ``STAGE_BYTES`` 48
(every length from 1 to 200 pixels at five values of ``TU_VALID``) and of
185 on four lanes, so the logic is built for every ``STAGE_BYTES``.

With ``H_ACTIVE`` 106 at ``STAGE_BYTES`` 24 the 318 bytes fill 20 words, and
the last group (pixels 104 to 107) spans bytes 312 to 323, of which 318 and
319 are the padding of word 19. Under the earlier rule at ``STAGE_BYTES`` 24,
the clock that starts at byte 300 at phase 0 holds bytes 300 to 315 and needs
22 bytes (to byte 321), while only the last column of word 19 (bytes 316 to
319) is ready. It reads that column and three zero columns, sends bytes 300
to 311 and keeps 20 bytes: 312 to 319 from the line and 12 zero bytes. The
next clock sends the last group from the window, with bytes 318 to 323 as
zeros, and the line counts no underflow. Without the zero columns the same
clock has 20 bytes against 22 and is short, so the column goes out as zeros
(bytes 316 and 317 lost) and an underflow is counted. Late reads meet the
same case at every window size.

The model's ``window_line`` follows one line clock by clock as the RTL
decides it, checks every byte that the lane mapper takes, padding included,
and gives the read-to-symbol figure of every column. ``test_window_line_ends``
runs every line from 1 to 200 pixels on one, two and four lanes at
``STAGE_BYTES`` 24, 32 and 48, with ``TU_VALID`` near 64 (63.999 and 47.5),
43.09 and 17.1 and with BE one or three clocks after the row start, and every
seventh length at 1.001 data symbols per unit at ``STAGE_BYTES`` 24. It finds no short clock, no
wrong byte and no column over 8 link clocks. The largest figure is 8 on four
lanes and 7 on one and two.

Clock gates and resets
----------------------

Register banks of 16 bits or more that load under an enable (configuration
holding and active registers, snapshots, the capture flops, the staging
window) are clocked through ``icg`` with ``scan_en`` as test enable. Every
flop has an asynchronous reset from its domain's ``rst_sync`` output, except
the capture flops and data words of the record queue, whose contents are
qualified by pointers.

Registers that hold for long stretches are gated too. Each of these gates is
enabled in every clock in which the register's ungated next value can differ
from its present one, so the gated design has the ungated design's state and
outputs in every clock.

==========  ================================================  ==================================================
unit        registers                                         gate enable
==========  ================================================  ==================================================
lane_enc    L6 word, K flags and lane enable                  ``lane_en``, or the L6 lane enable
lane_enc    L7 word, running disparity and ``edp_en``         the L6 lane enable, or ``edp_en``
lane_merge  the two bytes of each lane                        the lane's ``lane_valid`` now or in the last clock
lane_merge  byte count                                        as lane 0's bytes
evt_count   each counter                                      its event or its clear
ring_node   CTRL, timing, M/N, watermark, TU, MISC, VC        any register write
ring_node   each counter copy                                 its clearing write or its snapshot load
ring_node   STATUS, IRQ_ENABLE, ``sts_ecc_err``, ``sts_irq``  a status event, or a write to STATUS or IRQ_ENABLE
ring_node   clocks since reset                                until the count reaches 40
==========  ================================================  ==================================================

An unused lane (``lane_en`` low, in one- and two-lane modes and while the link
is off) loads D10.2 without a K flag into L6. D10.2 is balanced and has the
same code from either disparity, so L7 loads 0x2AA four times and keeps its
running disparity. One clock after ``lane_en`` falls both stages therefore
hold the values that they would load. When ``lane_en`` rises, the L6 gate
opens in that clock and the L7 gate one clock later, which is when their
inputs first differ from the held values, so a lane that comes back into use
starts from the disparity that the ungated design has at that symbol.

The LFSR of every lane stays on the free clock. The LFSR of an unused lane
steps on every clock and is seeded only at SR sequences while the lane is in
use. A lane that comes into use at a load in idle mode or at the BS of the
last active line scrambles with that free-running state until the next SR,
and a held LFSR would give other symbols there. Only after the link has been
off or has sent a training pattern does an SR sequence come before the first
scrambled symbol of every lane.

The merged bytes of a lane without a word are zero, so after one such clock
they stay zero, and the lane's valid of the last clock keeps its gate open
for that clock. The byte count is zero whenever lane 0 has no word. The
settings registers keep their address decode behind the gate, so a write
changes only the addressed register.

Each of these gates is also open while its domain's reset is asserted. The
flops reset asynchronously all the same, but a simulation that starts with
the reset already low sees no reset edge and applies the reset values only on
a clock edge. Each of the four units was proved equal at its ports, from
reset, to its ungated form by a sequential equivalence check, and a form of
``lane_enc`` with the LFSR behind the L6 gate failed that check.

``make gating-report`` counts, for every unit of a gate-level netlist, the
registers whose clock pin traces back through buffers and inverters to a
clock gate, and fails when a unit that ``scripts/gating_report.py`` lists
falls below its minimum share (80% for the units above, 75% for the lane
aligners). It reads ``6_final.v`` of the layout by default and takes
``GATING_NETLIST`` for another netlist. The shares below come from the
synthesized netlist (``1_synth.v``) of the RTL before and after these gates.
The routed netlist of the frozen layout, which predates them, gives the same
figures as the synthesized one before.

=================  =============  ============  ===========  ============  ===========
unit               registers      gated before  gated after  share before  share after
=================  =============  ============  ===========  ============  ===========
u_lane_enc0 to 3   95 each        0             79 each      0%            83.2%
u_lane_merge       73, then 77    0             68           0%            88.3%
u_dsi_events       36             0             32           0%            88.9%
u_link_events      26             0             24           0%            92.3%
u_ring_node        354            0             305          0%            86.2%
all units          5518, 5522     2789          3534         50.5%         64.0%
=================  =============  ============  ===========  ============  ===========

Lane polarity
-------------

``LANE_POLARITY`` came into release 1.1 as an ECO on the routed release 1.0
block, and release 2.0 keeps its logic unchanged in the RTL. The change was
kept to registers and gates that could be added beside the existing ones.
The four bits are a field ``lane_polarity``, declared first in
``link_cfg_t`` and in ``link_cmd_t``, so that every older bit keeps its
position and its register keeps its name.

=====  =============  ==================================================  ========
clock  unit           registers                                           bits
=====  =============  ==================================================  ========
rclk   ring_node      ``cfg.lane_polarity``, under the settings gate      4
rclk   cdc_handshake  ``hold`` of the link configuration transfer         4
lclk   cdc_handshake  ``dst_data``, the link side capture                 4
lclk   raster         ``cur.lane_polarity``, under the load gate          4
lclk   raster         ``cmd_q.lane_polarity``, copied from ``cur``        4
lclk   tu_pack        the plan and frame stages, as ``lane_code``         28
lclk   tu_pack        ``sym_invert``, one bit a lane, beside ``lane_en``  4
lclk   lane_enc       ``l6_invert``, under the L6 gate                    1 a lane
=====  =============  ==================================================  ========

The raster copies ``cur.lane_polarity`` into every command, as it does with
``lane_code``, so the bits travel with the symbols that were planned with
them. ``l6_invert`` loads ``sym_invert`` only while ``lane_en`` is high, so a
lane that leaves use keeps the polarity of its last word in use, whether or
not its L6 gate is still open in the first clock after ``lane_en`` falls. ``lane_enc`` inverts the encoded word of L7 when ``l6_invert`` is set:
``edp_sym`` takes ``encoded`` XOR ``l6_invert`` on all 40 bits, while ``rd``
takes the disparity of the uninverted symbols. That adds 160 XOR gates in
front of the ``edp_sym`` registers, and ``edp_sym_lN`` is still driven by a
register. The ring node decodes address 0x21 for the write and the read, and
``VERSION`` reads 0x03 (0x02 in release 1.1). No clock gate, synchronizer or crossing is added: the
bits cross with the existing configuration handshake.

Memory self-test
----------------

The test is run by ``mbist`` (``u_mbist``) in the link domain. It drives one
shared set of BIST inputs to all eight macros: an 8-bit address, the write
data, a memory enable for each port (``bist_a_men``, ``bist_b_men``, never
high in one clock), the port A write enable and the port B read enable, and one
BIST enable for both ports. Every output is a register. The write enable is
the register of ``bist_a_men`` and the read enable that of ``bist_b_men``. The
write data come from two registers, one for the even and one for the odd bits
of the word. ``rb_mem`` gates the enables with ``~scan_en`` just before the
macro pins. Both BIST clock pins of each macro are on the ``lclk`` net of its
``B_CLK``, so the ``B_CLK`` arc times every BIST read.

==============  ===================================================================
state           action
==============  ===================================================================
idle            waits for a start from the ring crossing; a start with the link
                enable loaded is refused here and no request is raised
ask             waits for the DSI crossing clear to end, raises the request and
                waits for the answer, at most 1024 link clocks
rise            raises the BIST enables with the memory enables low for one clock,
                and issues the first write at its end
march           runs the 12 elements, one idle clock at every element turn
drain           the last access and two clocks with the memory enables low while
                the last read is compared
fall            drops the BIST enables and holds the ports idle for one clock
release         drops the request, empties the link side of the buffer if the DSI
                side held, and waits for the answer to fall, at most 1024 link
                clocks
==============  ===================================================================

The march uses one counter per element. In an element with two operations the
low bit of the counter selects read or write, and the address moves up or
down after the write. The expected word follows the background, the element
and the address bit 0. The write of word i comes one clock after its read and
the next read moves to another word, so the ports never meet on one word.

A loaded link enable refuses the start with reason 0 in the ask and rise
states and ends the test with reason 5 in the march. A fall of the hold
answer in the rise or march state ends it with reason 6. Both move the
sequencer to drain at once. A release that sees no fall of the answer within
1024 link clocks ends with aborted and reason 7.

Enable sequencing
^^^^^^^^^^^^^^^^^

The request crosses to ``dsi_byteclk`` in a two-flop synchronizer in
``rb_write``. ``rb_write`` answers once per request and keeps the answer until
it sees the request fall: hold when its loaded DSI enable is 0, ``pkt_parse``
has no burst open that was taken with the DSI enable, and no line is open or
being flushed, and refusal otherwise. The answer leaves as three registered
levels (quiet, refusal, hold), and the link side synchronizes them in two
flops. While the hold is set ``pkt_parse`` takes no burst, port A's functional
enable is forced low, and the DSI side of the buffer is cleared as at a
reset. The hold level is registered once more after port A's enable is low,
so port A is idle for at least one byte clock before the link side sees the
answer. The quiet level also gives reason bit 1 at a start that the link side
refuses in the idle state. Port B's functional enables are forced low by
``rb_read`` from the ask state on.

The link side clears its read pointer, record queue end, capture state and
raster lock in the fall and release states when it has seen the hold, so both
sides are cleared together while the DSI side still holds, and neither
pointer synchronizer sees the other side's pointer jump. A refusal by the DSI
side clears neither side.

Compare
^^^^^^^

The read data is taken from the 256 capture flops of ``rb_read``, whose gates
are forced on while a BIST read is in the macros, so no load is added on the
``B_DOUT`` pins. A read issued at link clock edge t is sampled by the macros at
edge t+1 and is in the capture flops after edge t+2. Its element, background
and address follow it through registers, and the expected pattern is
registered with them at edge t+2, so each channel compares against a register
and not against logic on the tag.

Each channel of the array keeps the first failing word of its own four macros
(macros 0, 1, 4 and 5 in the upper channel, 2, 3, 6 and 7 in the lower one)
in 32 registers loaded at edge t+3, the lowest failing macro of the channel
first. The eight mismatch flags are registered at edge t+3 as well, and only
these flags and the two channel words leave the array. The fail map, the first
failing macro (the lowest of its clock) and its address are registered from
the flags at edge t+4, and the result word takes the failing bits from the
channel of that macro. The channel that holds the lowest failing macro has
loaded its word in the same clock as the flags, so the two always agree. The
flags of the last read reach the fail map in the fall state, and the fail
flag set there includes them.

Ring side
^^^^^^^^^

``ring_node`` sets busy in the clock of the MBIST_CTRL write and judges APPLY
and a test in progress there. A start that it takes waits until the link
crossing is out of its clear, one clock has passed since (so that the node's
own repeat of an apply has been raised), and no apply is in flight or
waiting. It is then sent with a one-bit tag, and every apply is held from then
until busy falls. The link side copies the tag of every start it takes into
its results word, and the ring side shows results only when the tag matches
and the word arrived after the last clear of the crossing; until then the
MBIST registers read busy and 0. Both ends return the tag to 0 at a reset of
either end, so the tags stay in step. A clear of the crossing that rises while
a start is in flight or busy reads 1 sets MBIST_STATUS bit 5 and aborted.

Crossings
^^^^^^^^^

===============================  ==============  ======================================
signal                           direction       crossing
===============================  ==============  ======================================
start and its tag                ring to link    ``cdc_handshake`` ``u_mbist_start_xfer``
results word (69 bits)           link to ring    ``cdc_handshake`` ``u_mbist_result_xfer``
request                          link to DSI     ``cdc_sync`` ``u_rb_write.u_bist_req_sync``
quiet, refusal and hold          DSI to link     ``cdc_sync`` ``u_mbist.u_answer_sync``
===============================  ==============  ======================================

The link side sends its results word whenever it may have changed since the
last transfer: while a start arrives, a test runs or the crossing clears, and
once more after the sequencer returns to idle. The handshake holds the word
still from the request to the acknowledge, so the ring side never takes a mix
of old and new bits. The sampling assertion of ``cdc_handshake`` checks that
the held word does not change while a transfer is in flight. Every new
crossing is cleared by ``xing_reset`` of its two domains, as the existing
crossings are.

Scan and gating
^^^^^^^^^^^^^^^

The sequencer, the pipeline and the result registers are ordinary scan flops
and join the ``lclk`` chains. All of them are clocked through one ``icg``
(``u_mbist.u_run_gate``) that is open only while a start arrives, the
sequencer is away from idle or the ring crossing clears. The transfer flag and
the answer synchronizer run on the free clock.

Checks
^^^^^^

``rb_mem`` holds three concurrent assertions on ``lclk``, disabled during the
link reset: the two BIST memory enables are never high in one clock (the ports
share the BIST address, so this is the collision check), no functional memory
enable is high while the BIST enable is high or in the two clocks after it
falls, and none is high in the clock before it rises. They run in every
simulation of the RTL and are dropped by synthesis.
