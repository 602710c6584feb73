Interface of brg_vcore
======================

The block has three clock domains. Each port belongs to one of them, and its
budget is counted from the mean clock arrival at the registers of that domain.

Ports
-----

===================  =====  ====  ============  ==============================================
port                 dir    bits  clock         function
===================  =====  ====  ============  ==============================================
lclk                 in     1     own           link clock, 135 MHz, from the eDP PHY
dsi_byteclk          in     1     own           DSI byte clock, 75 MHz, from the D-PHY
rclk                 in     1     own           register ring clock, 25 MHz
rst_link_n           in     1     async         link domain reset, active low
rst_dsi_n            in     1     async         DSI domain reset, active low
rst_ring_n           in     1     async         ring domain reset, active low
ppi_data_lN          in     16    dsi_byteclk   received bytes of lane N (N = 0 to 3), first byte in [7:0]
ppi_valid_lN         in     1     dsi_byteclk   both bytes of ppi_data_lN are valid
ppi_active_lN        in     1     dsi_byteclk   lane N is in a high-speed burst
ppi_sync_lN          in     1     dsi_byteclk   first word of the burst on lane N
edp_sym_lN           out    40    lclk          four 8b/10b symbols of lane N, first in [9:0]
edp_en_lN            out    1     lclk          lane N is in use
ring_in_data         in     8     rclk          ring bytes from the previous node
ring_in_valid        in     1     rclk          ring_in_data holds a byte
ring_out_data        out    8     rclk          ring bytes to the next node
ring_out_valid       out    1     rclk          ring_out_data holds a byte
sts_underflow        out    1     rclk          sticky underflow flag
sts_overflow         out    1     rclk          sticky overflow flag
sts_ecc_err          out    1     rclk          sticky flag of a header ECC error (single or double)
sts_crc_err          out    1     rclk          sticky payload CRC error flag
sts_irq              out    1     rclk          any flag that IRQ_ENABLE selects
test_mode            in     1     static        0 in functional mode, 1 bypasses the reset synchronizers
scan_en              in     1     shift clocks  scan shift enable, 0 in functional mode
scan_in              in     8     shift clocks  scan chain inputs
scan_out             out    8     shift clocks  scan chain outputs
===================  =====  ====  ============  ==============================================

Within a symbol of ``edp_sym_lN``, bit 0 is the first bit on the wire (``a`` of
``abcdei fghj``).

DSI input
---------

The D-PHY distributes the bytes of a burst round robin over the lanes: byte
``k`` of the burst is on lane ``k mod 4``. Each lane delivers two bytes per
byte clock, the earlier in ``[7:0]``. ``ppi_sync_lN`` marks the first word of a
burst and ``ppi_active_lN`` stays high until the end of the burst. A
``ppi_sync_lN`` on a lane whose burst has already started is taken as data.
The lanes may start up to 3 byte clocks apart, and the block accepts up to 6.
If a lane has not started 8 byte clocks after the first lane of the burst, or
the 8-word alignment buffer of a lane overruns, the burst ends at that point.
A buffer overruns when its lane is 7 words ahead of another, so a lane that
starts 7 byte clocks late ends the burst when the first lane has delivered a
word in every clock.
The bytes passed on before it are parsed as a burst that ended there, and the
rest of the burst is ignored.

``ppi_valid_lN`` may fall inside a burst. A lane delivers no bytes in such a
clock, and the lanes must stay less than 7 words apart. Between two bursts
every ``ppi_active_lN`` must be low together for at least one byte clock.
Without an end of transmission packet, the bytes after the last packet of a
burst are parsed as packets, so they must be zeros, which parse as ignored
short packets of data type 0x00. Fewer than 4 bytes left at the end of a
burst are ignored.

The DSI enable (CTRL bit 5) and ``DSI_VC`` are sampled at the first word of
each burst and hold for the whole burst, so a new value takes effect from the
next burst. A burst that starts while the DSI side is disabled is ignored
entirely: nothing is written and nothing is counted.

The block accepts these packets on the virtual channel in ``DSI_VC``.

=========  ======================  ============================================
data type  packet                  action
=========  ======================  ============================================
0x01       VSS, vertical sync      frame starts, line number 0, frame parity toggles
0x21       HSS, horizontal sync    line number advances by one
0x3E       RGB888 packed pixels    payload is written to the rate buffer
0x08       end of transmission     parsing of the burst ends
0x09       null                    payload ignored
0x19       blanking                payload ignored
others                             ignored
=========  ======================  ============================================

A data type with bit 3 set and bits 2:0 not all zero is a long packet of 6
bytes plus its word count. Every other data type is a short packet of 4
bytes. An end of transmission packet on any virtual channel ends the parsing
of its burst, and the bytes after it are ignored.

The header ECC is the DSI Hamming code over the 24 header bits, carried in
ECC bits 5:0. ECC bits 7:6 are ignored. A syndrome that matches a single
header bit or a single ECC bit is a single-bit error, which is corrected and
counted in ``ECC_SINGLE``. Every other non-zero syndrome, the even ones and
0x3D and 0x3E, is a double-bit error. It is counted in ``ECC_DOUBLE``, and the
packet and the rest of the burst are dropped, because its length is unknown.
Header errors are counted on every virtual channel, for every header up to the
end of parsing of the burst.

The payload checksum is the CRC-16 with polynomial x^16 + x^12 + x^5 + 1,
seed 0xFFFF, bytes taken least significant bit first, as DSI specifies. It is
checked on long packets of the selected virtual channel only, and not on a
packet whose checksum bytes are cut off by the end of the burst. A mismatch is
counted in ``CRC_ERROR``; the pixels are still written.

The pixels of one line arrive in one RGB888 packet whose word count is a
multiple of 3, in the order red, green, blue. Each line starts on a new
128-bit word of the rate buffer, and the last word of a line is written padded
with zeros. An RGB888 packet with a word count below 3, or one whose burst
ends before its first payload byte, makes no line and no line record.

Line numbers come only from sync packets. An HSS lost to a double-bit error,
which drops the rest of its burst, numbers the later lines of its frame one
lower. If it is the HSS of line ``V_START`` or of a line before it, the hold
locks on the next line's record: each row shows the line after its own, and the
last row goes out as zeros and is counted in ``MISSING``. After the lost HSS of
a later line, each row from that line to the end of the frame may go out as
zeros, counted in ``MISSING``, or as the bytes of the next line with zeros
where they are not yet written, counted in ``UNDERFLOW``. A lost VSS leaves the
frame parity and the line count of the frame before, so the hold discards the
records of that frame as records of the frame just sent, and the frame is not
shown. Its words are released as its records are discarded, and the next frame
that starts with a VSS is shown.

eDP output
----------

Each lane sends four symbols per link clock: 540 Msymbols/s, which is HBR2.
The block uses enhanced framing and the DisplayPort single-stream format. The
lane count, the timing, Mvid and Nvid, the fractional valid count of a
transfer unit and the MSA bytes come from the registers below.

=========  ============  =================================================
symbol     code          use
=========  ============  =================================================
BS         K28.5         blanking start, sequence BS BF BF BS
BE         K27.7         blanking end, sequence BE BF BF BE
BF         K30.7         enhanced framing
SR         K28.0         replaces BS in every 512th sequence: SR BF BF SR
FS         K30.7         fill start
FE         K23.7         fill end
SS         K28.2         secondary data start (MSA)
SE         K29.7         secondary data end
=========  ============  =================================================

Each BS, SR or BE sequence takes the four symbols of one link clock on every
lane. The first BS sequence after a reset, after the link is disabled or after
a training pattern is an SR sequence, and so is every 512th after it.

Every data symbol is scrambled with the 16-bit LFSR x^16 + x^5 + x^4 + x^3 +
1. The LFSR advances one step for each bit of every symbol, control symbols
included, and is loaded with 0xFFFF on the last SR of an SR sequence, so the
symbol after it is scrambled with seed 0xFFFF. Bit ``i`` of a data byte
(``i`` = 0 first) is XORed with bit 15 of the LFSR before the LFSR steps, in
the form that PCI Express uses. Control symbols are not scrambled. During
TPS1 and TPS2 nothing is scrambled.

Pixel ``i`` of a line goes to lane ``i mod L`` for ``L`` lanes, as red, green
and blue symbols. When ``H_ACTIVE`` is not a multiple of ``L``, every lane
sends the symbols of ceil(``H_ACTIVE`` / ``L``) pixels, and the pixels beyond
``H_ACTIVE`` are sent as zeros. The data runs in transfer units of 64 symbols
per lane (16 link clocks), the first of a line starting in the clock after
BE. A unit begins with its valid count of data symbols, and the remaining
symbols are fill: FS, fill bytes of 0x00 and FE, or FE alone when one symbol
remains.

The valid count follows ``TU_VALID`` (6 integer and 10 fraction bits). A
fraction accumulator is cleared at BE and adds the fraction bits once in every
unit, and a unit carries the integer part, plus one when its own addition
overflows. The first unit of a line therefore never carries the extra symbol.
No unit carries more data symbols than the line has left. Once they are all
sent, the units carry a valid count of 0 (FS, 62 fill bytes, FE) until BS, and
the BS sequence ends the unit in which it falls.

Data symbols that are not sent by the BS sequence are dropped, so ``TU_VALID``
must cover the line. The active period, from BE to BS, lasts about
A = ``H_ACTIVE`` x ``NVID`` / (4 x ``MVID``) link clocks. A setting with
``TU_VALID`` / 1024 at least 64 x 3 x ceil(``H_ACTIVE`` / ``L``) / (4 x (A - 2))
covers the line. The 2 clocks allow for
the BE clock and for the whole-pixel steps of the pixel count at BE and BS. A
setting at the exact pixel rate, 64 x 3 x ``H_ACTIVE`` / (4 x ``L`` x A), can
leave the last few symbols of a line unsent.

After each BS sequence, each lane sends VB-ID, Mvid[7:0] and Maud[7:0] (0x00)
as the first three symbols of the next link clock. VB-ID is 0x08 (bit 3 only)
while no video is sent. While video is sent, VB-ID is 0x00 after a BS that is
followed by an active line (the BS that ends an active line other than the
last, and the BS that ends the hold), and 0x01 after every other BS. No BS
sequence starts before the VB-ID, Mvid, Maud and MSA of the BS before it are
sent. When an apply of pattern 3 loads at the BS that starts vertical
blanking, that BS carries VB-ID 0x01 and the MSA of the new setting, and the
first BS sequence of the idle pattern follows in the link clock after the one
that holds the MSA's SE.
Vertical blanking starts at the BS that ends the last active line of a frame.
The MSA follows that BS, the BS that starts video after the first frame lock,
and the BS sent for a load during the hold (see "Raster and pacing" and
"Apply"). It starts at once, in the fourth symbol of the same link clock as
VB-ID, and on each lane it is SS SS, nine bytes and SE:

======  ====================================================================
lane    bytes after SS SS
======  ====================================================================
0       Mvid[23:16] Mvid[15:8] Mvid[7:0] Htotal[15:8] Htotal[7:0] Vtotal[15:8] Vtotal[7:0] HSP,HSW[14:8] HSW[7:0]
1       Mvid[23:16] Mvid[15:8] Mvid[7:0] Hstart[15:8] Hstart[7:0] Vstart[15:8] Vstart[7:0] VSP,VSW[14:8] VSW[7:0]
2       Mvid[23:16] Mvid[15:8] Mvid[7:0] Hwidth[15:8] Hwidth[7:0] Vheight[15:8] Vheight[7:0] 0x00 0x00
3       Mvid[23:16] Mvid[15:8] Mvid[7:0] Nvid[23:16] Nvid[15:8] Nvid[7:0] MISC0 MISC1 0x00
======  ====================================================================

With two lanes, lane 0 sends the lane 0 and lane 2 rows in turn and lane 1 the
lane 1 and lane 3 rows, each row between its own SS SS and SE. With one lane,
lane 0 sends the four rows in turn. Blanking symbols other than these,
including those after the last SE, are 0x00, scrambled.

While the link is enabled with no video (pattern 3, or video before the first
frame lock), each lane sends a BS sequence, VB-ID 0x08, Mvid[7:0] and
Maud[7:0] every 2048 link clocks, and 0x00 symbols between them. TPS1 is
D10.2 on every symbol. TPS2 repeats K28.5 D11.6 K28.5 D11.6 D10.2 D10.2 D10.2
D10.2 D10.2 D10.2. Lanes with ``edp_en_lN`` low send D10.2 unscrambled.

Lane polarity
~~~~~~~~~~~~~

A board can swap the P and N wires of a lane. ``LANE_POLARITY`` bit N set
inverts every bit of ``edp_sym_lN``, all four symbols of every word, in every
pattern (video, TPS1, TPS2 and idle). The running disparity and the
scrambler run on the uninverted symbols, so a sink on swapped wires receives
valid codes with the disparity of the uninverted stream. ``edp_en_lN`` is
never inverted. The register is a link setting like ``CTRL``: a write takes
effect only through APPLY, and the link side loads it at the load point with
the other settings. The polarity travels with the symbols through the link
pipeline, so the first word that the link side forms after the load is the
first word in the new polarity on every lane in use, and every earlier word
keeps the old one. A whole word of four symbols therefore always has one
polarity. A lane that is out of use (``edp_en_lN`` low) sends D10.2 in the
polarity of its last word in use, or uninverted after a reset of the link
side, and a new polarity reaches such a lane with its first word in use. A
reset of the link side returns the polarity to 0 with the other link
settings. A write to ``LANE_POLARITY`` takes effect through APPLY, or through
the apply that the ring side repeats after ``rst_link_n`` once an apply has
been made.

Raster and pacing
-----------------

The raster counts pixels in a horizontal total of ``H_TOTAL`` pixels and lines
in ``V_TOTAL`` lines, both from the start of sync. Each link clock adds
4 x ``MVID`` to an accumulator and advances the pixel count by the number of
whole ``NVID`` in it (at most 6). A line starts in the link clock after the
pixel count reaches ``H_TOTAL``, with the count less ``H_TOTAL``. BE is sent
when the pixel count reaches ``H_START`` on an active line (``V_START`` to
``V_START + V_ACTIVE - 1``), and BS when it reaches ``H_START + H_ACTIVE``.
``H_SYNC``, ``V_SYNC`` and ``H_START`` also go into the MSA.

BE must come at least 3 link clocks after its line starts, so that the first
words of the row are read in time. An ``H_START`` of 18 or more always gives
this, because a line starts with a count below 6 and no BE is sent in its
first clock. With less, the row is not specified: it can go out wrong or as
zeros, or be counted in ``MISSING``.

Each active line is read from the line start record that the DSI side queued
for it. A record carries the frame parity, the line number counted from VSS
and the word address of the line's first word. For row ``v`` of frame parity
``f``, a record of parity ``f`` and line below ``v`` is discarded, a record
of parity ``f`` and line ``v`` is used, and a record of the other parity or a
later line is kept for later while row ``v`` is sent as zeros and counted in
``MISSING``. The choice is made when the line of row ``v`` starts, after the
stale records have been discarded. If no record is left in the queue then,
row ``v`` is missing, so a record must reach the link side before its row's
line starts. Records that arrive while no video is sent (link disabled,
training or idle) stay in the queue and are not discarded. The buffer is not
read then either, so a host that sends video meanwhile fills the buffer and
the 8-entry record queue, and later lines are counted in ``OVERFLOW``.

A byte that the packer needs beyond the written data is sent as zero and the
line is counted once in ``UNDERFLOW``. The read does not wait. In a clock in
which the written columns do not cover what the packer needs, the 4-byte
columns that it takes go out as zeros, written or not, and the read moves
past them, so the rest of the row keeps its place.

Frame lock: at the end of the last back porch line (line ``V_START - 1``, or
line ``V_TOTAL - 1`` when ``V_START`` is 0) the raster holds until the first
record of the next frame parity has a line number of ``V_START`` or more. If
that record's line is exactly ``V_START``, it also waits until ``WATERMARK``
bytes of that line are written. Records of the frame just sent and records of
lines below ``V_START`` are discarded during the hold. A held raster repeats
that line, with a BS sequence at ``H_START + H_ACTIVE`` every ``H_TOTAL``
pixels, except that a BS falling inside the MSA of a load is sent when that
MSA ends, or not at all if the line ends first. Line ``V_START`` starts as
every line does, with the pixel count less ``H_TOTAL`` (0 to 5 pixels). If
the condition is met when the line ends, line
``V_START`` follows without a hold. The words of discarded records are
released, so while the raster holds or waits for its first lock, the buffer
holds only the words from the first record still queued on. After a reset or a clear of the buffer, the first
record of either parity with a line of ``V_START`` or more ends the hold, and
the DSI side writes nothing until its first VSS. A first line whose pixel
packet is lost therefore ends the hold with the record of the next line, and
only the lost line goes out as zeros.

When video starts (link enabled with pattern 0), the lanes send the idle
sequence of "eDP output" until the first frame lock condition is met. Records
of lines below ``V_START`` are discarded meanwhile. The raster then enters the
hold and sends a BS sequence with VB-ID 0x01 and the MSA at once. After the
MSA the hold ends as below.

The hold ends at a BS. When the lock condition is met during the last back
porch line before its BS, that BS carries VB-ID 0x00 and the next line is
``V_START``. Otherwise the raster holds, and when the condition is met it
moves its pixel count to ``H_START + H_ACTIVE`` at once, sends the BS with
VB-ID 0x00 and runs the rest of that line as horizontal blanking before line
``V_START``. A hold therefore lengthens the frame by less than one line plus
the horizontal blanking.

The hold can only delay the raster, never advance it. ``V_TOTAL`` must
therefore be programmed one line below the host's vertical total, with
``MVID`` and ``NVID`` at the host's pixel rate, so that the raster reaches the
hold first in every frame. One line (13.5 us at 1920x1200 and 60 Hz) covers
the 5 us that 300 ppm adds up to in a frame.

Register ring
-------------

A ring frame is four consecutive bytes with ``ring_in_valid`` high:
command, address, data and status. Every byte leaves on ``ring_out_data`` one
``rclk`` after it arrived. ``ring_in_valid`` low ends any frame early. The
bytes of a partial frame leave as in a whole frame, so the data byte of a read
may already be replaced, and a write takes effect only with its status byte.

=======  ============================================================
byte     content
=======  ============================================================
command  bit 7: 1 write, 0 read; bits 6:0 node address, 0x2A for this block
address  register address
data     write data; for a read this block replaces it with the register value
status   bit 0 is set by the node that served the frame; other bits pass
=======  ============================================================

A frame for another node address is passed on unchanged. An access to an
unused address is served as a read of 0x00 or an ignored write, and its status
bit 0 is set. While ``rst_ring_n`` is low, ``ring_out_valid`` is 0 and
arriving bytes are lost.

Registers
---------

Multi-byte registers are little endian. Reset values apply at ``rst_ring_n``.
Bits above a register's stated width read 0 and ignore writes.

=======  =============  ======  ======  ==============================================
address  name           access  reset   content
=======  =============  ======  ======  ==============================================
0x00     ID             RO      0xB6    block identifier
0x01     VERSION        RO      0x04    register map version: 0x01 in release 1.0, 0x02 in release 1.1, 0x03 in release 2.x
0x02     CTRL           RW      0x00    [0] link enable, [2:1] lane code (0: 1, 1: 2, 2 and 3: 4 lanes), [4:3] pattern (0 video, 1 TPS1, 2 TPS2, 3 idle), [5] DSI enable
0x03     APPLY          RW      0x00    write [0] = 1: apply; read [0] apply pending, [1] link copy waiting for its load point
0x04     H_TOTAL        RW      0       16 bits, 0x04 low byte, 0x05 high byte
0x06     H_START        RW      0       16 bits
0x08     H_ACTIVE       RW      0       16 bits
0x0A     H_SYNC         RW      0       [15] polarity, [14:0] width
0x0C     V_TOTAL        RW      0       16 bits
0x0E     V_START        RW      0       16 bits
0x10     V_ACTIVE       RW      0       16 bits
0x12     V_SYNC         RW      0       [15] polarity, [14:0] width
0x14     MVID           RW      0       24 bits, 0x14 to 0x16
0x17     NVID           RW      0       24 bits, 0x17 to 0x19
0x1A     WATERMARK      RW      0       13 bits, bytes
0x1C     TU_VALID       RW      0       16 bits, 6.10 fixed point
0x1E     MISC0          RW      0x20    MSA MISC0 (RGB, 8 bits per color)
0x1F     MISC1          RW      0x00    MSA MISC1
0x20     DSI_VC         RW      0x00    [1:0] virtual channel
0x21     LANE_POLARITY  RW      0x00    [3:0] bit N inverts the symbols of lane N; link setting, loads through APPLY (release 1.1 on)
0x28     ECC_SINGLE     RO/W    0       corrected headers, 8 bits, saturating
0x29     ECC_DOUBLE     RO/W    0       dropped headers, 8 bits, saturating
0x2A     CRC_ERROR      RO/W    0       payload CRC errors, 8 bits, saturating
0x2B     OVERFLOW       RO/W    0       lines cut by a full buffer or dropped by a full record queue, 8 bits, saturating
0x2C     UNDERFLOW      RO/W    0       lines with an underflow, 8 bits, saturating
0x2D     MISSING        RO/W    0       active rows without a record, 8 bits, saturating
0x2E     FRAMES         RO/W    0       frames locked, 8 bits, wrapping
0x30     STATUS         RO/W1C  0       sticky: [0] underflow, [1] overflow, [2] ECC single, [3] ECC double, [4] CRC, [5] missing row, [6] memory test failed
0x31     IRQ_ENABLE     RW      0       mask for ``sts_irq``, bits as STATUS
0x32     STATE          RO      0x00    [0] link side in reset, [1] DSI side in reset, [2] video locked
0x33     MBIST_CTRL     W       0x00    write [0] = 1: start a memory test; reads 0x00
0x34     MBIST_STATUS   RO      0x00    [0] busy, [1] done, [2] fail, [3] refused, [4] aborted, [5] ended by a link reset
0x35     MBIST_REASON   RO      0x00    cause of the last refusal or abort, see "Memory self-test"
0x36     MBIST_FAIL     RO      0x00    bit N: macro N failed
0x37     MBIST_FIRST    RO      0x00    first failure: [2:0] macro, [3] background, [6:4] March element
0x38     MBIST_ADDR     RO      0x00    word address of the first failure
0x39     MBIST_BITS     RO      0       32 bits, 0x39 to 0x3C: read data XOR expected data of the first failing word
=======  =============  ======  ======  ==============================================

Counters are kept in the domain where their events happen and copied to the
ring side by a continuous snapshot handshake, so a read returns a value at
most about 1 us old. A write of any value to a counter clears it. A clear and
events in the same source clock leave the counter at their number (1, or 2
for two corrections in one word). A status flag is set
by a snapshot that holds an event of its counter, so a flag is set by every
event, also while its counter is saturated. After ``rst_ring_n`` the counters
read their sources' counts again without setting a flag, and an event during
the reset sets its flag.
A write of 1 to a STATUS bit in the ring clock in which the flag is set again
leaves it set. ``sts_underflow``, ``sts_overflow``, ``sts_ecc_err`` (STATUS
bit 2 or 3) and ``sts_crc_err`` follow the sticky flags, registered on
``rclk``. ``sts_irq`` is high while any bit of STATUS AND IRQ_ENABLE is set,
bit 6 included.

Memory self-test
----------------

The eight rate buffer macros can be tested in place at the link clock through
their BIST ports. Macro N is ``u_bank0_mN`` for N = 0 to 3 and ``u_bank1_m(N-4)``
for N = 4 to 7. All eight are tested at once with the same address and data.
Writes go through port A and reads through port B, both clocked by ``lclk``,
and the write mask stays all ones.

The test runs March C- over the 256 words of each macro, once with the solid
background and once with the checkerboard background:

=======  =========  ================
element  order      operations
=======  =========  ================
0        up         w0
1        up         r0, w1
2        up         r1, w0
3        down       r0, w1
4        down       r1, w0
5        up         r0
=======  =========  ================

Data 0 is 0x00000000 for the solid background, and 0x55555555 at even and
0xAAAAAAAA at odd word addresses for the checkerboard. Data 1 is the inverse
of data 0. In a step with two operations word i is read in one link clock and
written in the next. Exactly one idle link clock separates two elements,
including the turn from the solid to the checkerboard background.

The BIST enables of all sixteen ports are high for exactly 5134 link clocks
(38.0 us): one idle clock after they rise, 5120 accesses, 11 idle clocks at the
element turns, and two idle clocks at the end while the last read is compared.
The bench reports this length as ``FIGURE mbist_cycles``. From the accepted
start to done the test also spends the request to the DSI side and its
release, a few byte and ring clocks.

Starting a test
~~~~~~~~~~~~~~~

A write of 1 to MBIST_CTRL bit 0 asks for a test. The start is taken only when
every condition below holds, and is otherwise refused:

* APPLY bits 0 and 1 read 0 on the ring side.
* The link side has loaded link enable 0. Its own loaded copy is judged, not
  CTRL.
* The DSI side has loaded DSI enable 0 and no burst is in progress. A burst
  that the disabled DSI side ignores is not in progress.
* No test is running.

The ring side judges the first and the last condition in the ring clock of the
write, and refuses at once with reason bit 2 or 3. While the link crossing
is in its clear after a reset, the ring side does not judge APPLY but holds
the start, and sends it once the crossing is ready and every apply in flight,
its own repeat after ``rst_link_n`` included, has completed. The link side
checks its loaded link enable and asks the DSI side, after the link and DSI
crossing has ended its own clear. The DSI side answers once per request, yes
only when its own conditions hold, and keeps that answer until the request
falls. From a yes on it takes no burst and keeps port A idle until the link
side releases it. The BIST enables rise only after both answers. A refused
start sets MBIST_STATUS bit 3 and leaves the reason in MBIST_REASON. A
refusal clears done, fail and aborted and keeps MBIST_FAIL, MBIST_FIRST,
MBIST_ADDR and MBIST_BITS of the last test that ran. A refusal on the ring
side for APPLY reads reason bit 2 alone, and one for a running test adds bit 3
to the bits that the link side reports, until the next start is taken.

======  ==============================================================
bit     MBIST_REASON
======  ==============================================================
0       link enable loaded on the link side, at the start or during the
        request, before the first access
1       DSI enable loaded or a burst in progress on the DSI side
2       APPLY bit 0 or 1 set
3       a test is already running
4       no answer from the DSI side within 1024 link clocks
5       test ended by a link enable loaded during the test
6       test ended by a reset of the DSI side
7       the DSI answer did not fall within 1024 link clocks of the release
======  ==============================================================

Results
~~~~~~~

A start written to MBIST_CTRL sets busy in that ring clock, and until the link
side's answer to it has come back through the crossing MBIST_STATUS reads
0x01 and MBIST_REASON, MBIST_FAIL, MBIST_FIRST, MBIST_ADDR and MBIST_BITS
read 0. An accepted start clears all of them on the link side. Busy stays set
until the test has ended and the DSI side has been released. A test that runs
to its end sets done, and sets fail if any read differed from the expected
word. MBIST_FIRST, MBIST_ADDR and MBIST_BITS describe the first read that
differed, at the lowest failing macro number in that clock. The results stay
readable until the next start is written. A test that ends early sets aborted
and its reason, and its fail bits up to that point stay readable, with done
and fail at 0.

STATUS bit 6 is set once for each start, when the ring side first reads done
or aborted with a bit of MBIST_FAIL set. A write of 1 clears it, and it is not
set again by the same results, after ``rst_ring_n`` included. The results are
sent from the link side in one word through a handshake, so a read never
returns a mix of two tests.

Mode rules during a test
~~~~~~~~~~~~~~~~~~~~~~~~

From the moment the ring side sends a start until busy falls, the ring side
holds every apply, its own repeat after ``rst_link_n`` included, and APPLY bit
0 reads 1 while one waits. After ``rst_ring_n`` the ring side holds applies
again only once MBIST_STATUS reads busy from the link domain, a few ring
clocks after the crossing's clear. An apply written from the end of the reset
until then is sent as soon as the clear has ended. A link enable that it loads
refuses the start with reason bit 0 if no access has been made, and otherwise
ends the test (aborted, reason bit 5). The macros return to function through
the normal exit sequence and video then starts as after an apply with the link
disabled. The DSI side takes no burst while it holds, so packets that arrive
then are dropped until the next VSS after the release.

Around the BIST enables every port is idle for at least one link clock:
functional memory enables are low for at least one link clock (and for port A
at least one byte clock) before a BIST enable rises, BIST memory enables are
low for at least one link clock after it rises and before it falls, and the
request to the DSI side falls at least one link clock after the BIST enables
fall. Port A's functional enable therefore stays low for at least two byte
clocks after the BIST enables fall, while the fall of the request crosses. The
two ports never address one word in the same link clock.

After every request that the DSI side has held, passed, failed, aborted or
refused on the link side after the hold, both sides empty the rate buffer
(pointers and record queue, as after a reset), so video that follows sends
the same symbols as it would without the test. A request that the DSI side
refused leaves the buffer as it was.

In scan shift (``scan_en`` = 1) every BIST enable, every BIST memory enable
and both functional memory enables of every macro are held low, so shifting
never writes an array.

Apply
-----

A write of 1 to APPLY copies the configuration registers into an apply image
on the ring side, which holds still until both other domains have taken it.
Each destination copies the image into a holding register when the request
arrives and acknowledges. The DSI side loads its holding register at once.
The link side loads it at once while the link is disabled, training or idle,
while video waits for its first frame lock, or while the raster holds for
frame lock and the hold condition is not met. Otherwise it loads at the start
of vertical blanking, in the clock of the BS that ends the last active line,
so that the MSA after that BS carries the new values. A load during the hold
sends a BS sequence and the MSA at once, with the new values, and line
``V_START`` does not start before that MSA has ended. After every load the
pixel count stands still for 2 link clocks and the pacing accumulator restarts
from 0.

APPLY bit 0 reads 1 from the write until both acknowledges have returned;
bit 1 reads 1 while the link side holds a copy that it has not loaded. An
apply written while one is in flight is taken as soon as the first completes.
Register writes never disturb an apply in flight.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
synchronizer of its own clock, which ``test_mode`` bypasses.

=============  ==================================================================
reset          effect
=============  ==================================================================
rst_dsi_n      The DSI side stops taking bursts and drops the burst in progress.
               The rate buffer pointers, the line record queue and their
               synchronizers clear in both domains. The link side sees an empty
               buffer: the current row and those after it go out as zeros until
               the next frame lock. Ring registers and link settings are kept.
               The DSI settings (DSI enable and ``DSI_VC``) return to their
               reset values; the ring side applies them again once the
               crossing is ready, if an apply has been made since the last
               ``rst_ring_n``. ``ECC_SINGLE``, ``ECC_DOUBLE``, ``CRC_ERROR``
               and ``OVERFLOW`` clear.
rst_link_n     The lanes send D10.2 with ``edp_en_lN`` low. The link settings
               return to their reset values, the rate buffer and record queue
               clear in both domains, and the DSI side drops data until the next
               VSS. Once the reset ends, the ring side applies its registers
               again, and the raster waits for frame lock. ``UNDERFLOW``,
               ``MISSING`` and ``FRAMES`` clear.
rst_ring_n     Ring registers, the apply image and the ring side counters return
               to their reset values. The link and DSI sides keep the settings
               that they last loaded, and video goes on. A copy that the link
               side has already taken still loads at its load point. An apply
               whose request has not been taken when the reset starts may be
               taken or lost, so software applies again after the reset.
               Events that happen during the reset are kept in the source
               counters.
=============  ==================================================================

A reset of one domain alone during a memory test has these effects:

=============  ==================================================================
reset          effect on a memory test
=============  ==================================================================
rst_link_n     The test ends at once and its results are lost. The BIST enables
               and memory enables fall together, asynchronously, so the word in
               access may be lost. The ring side sees the link crossing clear
               with a start in flight or busy set, and MBIST_STATUS reads 0x30
               (aborted, ended by a link reset) with MBIST_REASON 0 until the
               next start. The DSI side releases its hold when it sees the
               request fall and empties its side of the buffer.
rst_dsi_n      The link side sees the DSI answer drop and ends the test through
               the normal exit sequence (aborted, reason bit 6).
rst_ring_n     The ring registers reset and the test runs on in the link
               domain. Busy, done and the results are read from the link domain
               again after the crossing's 32-clock clear. A start written before
               the clear has ended is held and sent once the crossing is ready.
               STATUS bit 6 is set only by a start written after the reset.
=============  ==================================================================

A crossing whose other end is in reset is held at its cleared state. After
either end's reset, both ends ignore the crossing for 32 clocks of their own
and then start from cleared values, so a reset never makes a false apply,
count or frame start. No port accepts a transfer while its domain is in
reset: the PPI is ignored during ``rst_dsi_n`` and the ring during
``rst_ring_n``.

Order of coinciding requests
----------------------------

===========================================================  ================================================================================
case                                                         outcome
===========================================================  ================================================================================
ring write to a counter and an event in the same clock       counter reads the number of events of that clock afterwards (1 or 2)
counter read in the cycle it increments                      the read returns the value before the increment
STATUS write of 1 and the flag's event in the same clock     flag stays set
apply arriving in the clock of a frame start                 the frame starts with the old settings; the new ones load at the next load point
apply written while an apply is in flight                    taken after the first completes
PPI data while rst_dsi_n is low                              ignored
a burst after rst_dsi_n, before the DSI settings return      ignored, and nothing in it is counted; the settings return about 36 ring clocks after rst_dsi_n rises
ring bytes while rst_ring_n is low                           lost, ``ring_out_valid`` stays 0
a word written and read on one rate buffer address           cannot happen: a word is read at least two link clocks after its write completes
two corrected headers or sync packets in one 8-byte word     both take effect, and both corrections are counted
apply reaching the DSI side during a burst                   the burst keeps the settings it started with
memory test start after ``rst_ring_n`` alone, video running  refused, reason bit 0 (and bit 1 if the DSI side is enabled)
memory test start after CTRL = 0 written with no apply       refused, reason bit 0 or 1, video undisturbed
memory test start during a burst                             refused, reason bit 1, the burst is written whole
memory test start while APPLY reads 1 in bit 0 or 1          refused, reason bit 2
memory test start while a test runs                          refused, reason bit 3, the running test goes on
start in the first ring clock after ``rst_ring_n``           held and sent when the crossing is ready
start in the first link clock after ``rst_link_n``           held on the ring side until the crossing is ready and the ring's own apply has completed, then judged
start in the first byte clock after ``rst_dsi_n``            the link side asks the DSI side once the crossing is ready, then judged
apply written in the clock after MBIST_CTRL                  held until busy falls, the test runs with the loaded settings
apply loading link enable 1 in the clock of the last access  the test ends aborted (reason bit 5), results so far kept; only an apply written after ``rst_ring_n`` before busy reads 1 can load then
a word read and written on one address by BIST               cannot happen: word i is read in one link clock and written in the next
===========================================================  ================================================================================
