Plan of brg_vcore
=================

``brg_vcore`` is the video core of a DSI-to-eDP display bridge. It receives
burst-mode RGB888 video from a four-lane D-PHY receiver on the west side,
stores each line as a byte stream in a rate buffer of eight two-port SRAMs,
and sends it as a DisplayPort single-stream main link on one, two or four
lanes to the eDP transmitter PHY on the east side. A register ring node on the
north side holds the timing, the link settings and the error counters. The
block is flat and is signed off as one level on IHP SG13G2.

Design
------

In normal operation the host sends one RGB888 packet per line. The lane
aligners remove up to 3 byte clocks of lane skew, the lane merger joins the
four lanes into 8 bytes per byte clock, and the packet parser checks the
header ECC and the payload CRC and passes the pixel bytes on. The write side
packs them into 128-bit words, starts every line on a new word and queues a
line record (frame parity, line number and first word address) for the link
side.

On the link side the raster runs the programmed timing at the pixel rate of
``MVID``/``NVID``. For each active row it takes the matching line record,
reads the buffer from the recorded address and hands the bytes to the
transfer-unit packer, which maps pixels to the lanes in 64-symbol transfer
units with fill, BS and BE sequences and the MSA once per frame. Each lane is
scrambled and 8b/10b encoded, four symbols per link clock. At the end of the
vertical back porch the raster waits for the host's next frame (frame lock),
so that host and link clocks may differ.

What is seen at the ports and registers is given in *Interface of brg_vcore*,
and the units, crossings and the link pipeline in *Microarchitecture of
brg_vcore*. This chapter gives the clocking, the floorplan, the power grid and
the sizes and margins that they rest on.

Clocks and modes
----------------

===========  ======  ==========  ============  ====================  =========  ====
clock        MHz     period, ns  source        root                  setup, ns  hold
===========  ======  ==========  ============  ====================  =========  ====
lclk         135     7.407       eDP PHY       east edge, middle     0.22       0.05
dsi_byteclk  75      13.333      D-PHY         west edge, middle     0.40       0.05
rclk         25      40.0        chip          north edge, middle    1.2        0.05
===========  ======  ==========  ============  ====================  =========  ====

The three clocks are asynchronous to each other. In the functional mode
(``func``) ``scan_en`` and ``test_mode`` are held at 0. In the shift mode
(``shift``) all three clock ports run at 20 MHz (50 ns) and the scan ports have
budgets of 20 ns.

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the
slow and fast corners (1.32 V, -40 C) for hold. Late cell delays carry
1.05 x 1.06 = 1.113 (on-chip variation and aging), late net delays 1.05, and
early delays 0.95, so hold gets no aging credit. The SRAM is characterized at
-55 C for its fast view, which stands in for the fast corner.

The figures below are printed by the scripts in ``doc/calc`` (``timing.py``,
``staging.py``, ``rate_buffer.py`` and ``floorplan.py``), which read the kit's
Liberty and LEF files under ``$PDK_ROOT``. Figures that rest on assumed loads,
wire lengths or activity are marked as estimates. They are replaced by the
extracted sign-off figures once a layout exists.

Area and outline
----------------

The first estimate is 31,000 instances, of which about 5,000 are scan flops.
The outline was sized from synthesis at ``STAGE_BYTES`` 48, which gave about
27,000 instances before the column reads and the clock gates of the lane
encoders and the ring, and 28,197 with them (5,570 registers). With the late
column reads, the staging window at 24 bytes (see "Staging window" below)
and synthesis at high effort, synthesis gives 25,706 instances, 5,508
registers and 0.463 mm2 of cells (*Runs*, r20 and r22), so the plan is sized
to that count and nothing is added to reach the first estimate. With tie
cells shared among nearby tied pins, the floorplan starts at 51.7%. The SRAM LEF gives 702.83 x 136.97 um per macro.

================================  ===================================  ================
item                              arithmetic                           result
================================  ===================================  ================
scan flops (sg13g2_sdfrbpq_1)     5,000 x 63.5 um2                     0.318 mm2
other cells                       26,000 x 10.9 um2 on average         0.282 mm2
SRAM hold delay and tie cells     450 delay, 2,048 tie cells, routed   0.032 mm2
macros                            8 x 702.83 x 136.97 um2              0.770 mm2
core at 52% utilization           (0.63 + 0.770) / 0.52                2.692 mm2
core outline                      2.692 mm2 at 1.6:1                   2,075 x 1,297 um
macro array width                 2 x 702.83 + 60                      1,466 um
macro array height                4 x 136.97 + 2 x 60 + 20             688 um
bands west and east of the array  (2,075 - 1,466) / 2                  305 um
bands above and below the array   (1,297 - 688) / 2                    305 um
================================  ===================================  ================

The cell figures are estimates. The outline is recomputed from the cell area
of the first synthesis at the same utilization and aspect ratio, and is fixed
at RTL freeze, when it joins the specification's limits.

Floorplan
---------

The long side is horizontal. The rate buffer array is centred in the core, so
that the DSI write side and the link read side each meet it from their own
end.

.. code-block:: text

   +------------------------ north: ring, status, rclk, resets, scan -------------------------+
   |                                        ring node                                         |
   | DSI logic                                                                     link logic |
   |              +------------------------------------------------------------+              |
   | lane         |   bank 0, bits [63:0], row at R0: macro 0 | macro 1        |  tu_pack     |
   | aligners     |===== 60 um channel: pins, capture flops, delay cells ======|  lane        |
   | lane_merge   |            bank 1, bits [63:0], row at MX                  |  encoders    |
   | pkt_parse    +------------------------ 20 um gap -------------------------+  in lane     |
   | rb_write     |            bank 0, bits [127:64], row at R0                |  order       |
   |              |===== 60 um channel: pins, capture flops, delay cells ======|  rb_read     |
   |              |            bank 1, bits [127:64], row at MX                |  raster      |
   |              +------------------------------------------------------------+              |
   | DSI logic                                                                     link logic |
   +------------------------------------------------------------------------------------------+

* The macros form 2 columns by 4 rows, in two facing pairs of rows: the
  upper row of a pair at R0 has its pins on its bottom edge and the lower row
  at MX on its top edge, so that both rows meet in one 60 um channel. Macro
  ``j`` of a bank holds word bits ``[32j+31:32j]``. A channel takes the same
  word bits of both banks, bank 0 above it and bank 1 below (bits [63:0] in
  the upper channel, [127:64] in the lower one), so the bank select of a read
  bit and the write data of a bit stay in one channel. With one bank in each
  channel, every select crossed between the channels through the column gap,
  which overflowed the global route there (*Runs*, r09). The pairs sit back
  to back 20 um apart, and the columns are 60 um apart for vertical routing.
* Each macro has its clock pins near the middle of its pin edge (``B_CLK`` at
  x = 336.7 um, ``A_CLK`` at x = 366.1 um), so the clock branches reach them
  along the channels.
* The 256 capture flops of port B, the hold delay cells of both ports and the
  tie cells of the unused macro inputs are placed in the channels.
* The DSI logic is placed in the west band and the west halves above and below
  the array, the link logic in the east band and the east halves, and the ring
  node above the array at the north edge. The lane aligners sit at the west
  edge and the lane encoders at the east edge, each in lane order.
* The macros block Metal1 to Metal4, so routing over them uses Metal5 only.
  Signal routing uses Metal1 to Metal5. TopMetal1 carries the supply straps
  and TopMetal2 belongs to the chip.

The west edge carries 76 PPI pins and ``dsi_byteclk`` (between lanes 1 and 2),
the east edge 164 lane pins and ``lclk`` (between lanes 1 and 2), and the north
edge the 45 ring, status, reset, scan and ``rclk`` pins, with ``rclk`` at the
middle. Side pins are on Metal3 and north pins on Metal2.

Clocking
--------

Each clock root enters at the middle of its edge. Trunks, from the root down
to the buffer level above the leaf drivers, are routed on Metal4 and Metal5
only, at double width and double spacing. The macro clock pins hang on the
register tree down to the last trunk level, on nets that lead back to the
clock port through buffers and inverters only, never through a clock gate.
Because the ungated registers stand 400 to 700 um from the SRAM channels,
each macro clock pin gets a trunk buffer (``sg13g2_buf_16``) on such a net
and its own leaf buffer (``sg13g2_buf_8``) at the pin, joined by a trunk
wire, so the part of the clock path that a macro does not share with its
registers is two stages. The net from the leaf buffer to the macro pin is
trunk too. The flow draws it, and every other trunk net that ends at a macro
clock pin or a clock port, on Metal4 and Metal5 at double width before
detailed routing, with a via stack at each end, because the router narrows
the last microns before a pin. A tree buffer left in a channel or across a
macro row from its loads is moved to their side after the tree is built,
because a channel net can leave only through a mouth or the column gap. A
register left across a row from its leaf buffer is hung on a leaf of the
same clock or clock gate on its own side for the same reason.

``scan_en`` is held by case analysis in functional mode, so repair does not
see it. The flow builds its buffer tree by location instead: leaves of at
most 8 loads within 120 um, four buffer levels and a root buffer at the
port. Every tied pin gets its own tie cell for the same reason.

Insertion delay of ``lclk`` and ``dsi_byteclk`` must stay at or under 2.7 ns at
the slow corner with the derates, to flops and macro clock pins alike. The
estimate below takes the longest trunk as the Manhattan distance from the root
to the far column of the array (2,100 um for ``lclk``, whose capture flops span
the whole channel, and 1,800 um for ``dsi_byteclk``), buffered by
``sg13g2_buf_16`` every 350 um, followed by three branch levels of
``sg13g2_buf_8``, a clock gate and its leaf buffer (estimate, slow corner).

===================================  ===========  ===============
stage                                lclk, ns     dsi_byteclk, ns
===================================  ===========  ===============
port driver (sg13g2_buf_2)           0.20         0.20
trunk, with wire RC                  0.90         0.76
branches, gate and leaf buffer       0.97         0.97
total                                2.06         1.92
budget                               2.7          2.7
===================================  ===========  ===============

The sign-off command holds every register clock pin to 150 ps at the typical
corner. The transition of ``sg13g2_buf_8`` and ``sg13g2_slgcp_1`` grows by a
factor of 1.55 to 1.56 from typical to slow, so 150 ps at typical is 0.23 ns
at slow, and the flow's clock transition target is 0.23 ns at the slow corner.
A clock gate drives its registers through a buffer, or drives at most 5 close
registers itself:

===========================================  ===========  ========
sg13g2_slgcp_1 load                          typical, ps  slow, ps
===========================================  ===========  ========
8 registers and 100 um of wire               186          278
5 registers and 40 um                        103          154
5 registers and 60 um                        119          178
===========================================  ===========  ========

These loads assume 2.7 fF per clock pin and 0.2 fF per um of wire
(estimate).

Power grid
----------

The grid has Metal1 rails (0.44 um) on every row, Metal5 straps (2.0 um,
horizontal, 60.48 um pitch) and TopMetal1 straps (4.0 um, vertical, 50 um
pitch per net). The TopMetal1 straps are the block's supply pins. Over the
macros, Metal5 stripes (2.0 um at 20 um pitch) cross the macros' Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join the TopMetal1 straps.
``VDDARRAY!`` is connected to ``VDD``.

Static IR drop must stay at or under 24 mV per rail at the slow corner. For the
analysis the block is fed where the chip's TopMetal2 straps cross its
TopMetal1 straps. The chip's straps are assumed horizontal, one ``VDD`` and
one ``VSS`` strap every 200 um, as *Integration of brg_vcore* states.

The block current is estimated at the workload's input rate (estimate, slow
corner):

===========================================================  =========
part                                                         mW
===========================================================  =========
clock nets and flop clock pins, ungated, 5,000 flops          16.8
logic, 26,000 cells at activity 0.15 and 12 fJ a toggle       6.3
SRAM, 37.5 M words/s written and read, 4 macros a word        7.5
leakage                                                       0.03
total, 28.4 mA per rail                                       30.6
===========================================================  =========

The SRAM energies (28.0 pJ a write, 22.0 pJ a read per macro) and the flop
clock pin energy (17 fJ a cycle) come from the slow Liberty files. At twice
the mean current density (21.5 nA/um2), the drop per rail adds up as follows:

=========================================================  ====
path                                                       mV
=========================================================  ====
TopMetal1 strap, 50 x 200 um collected per feed span       0.03
via stack Metal1 to TopMetal1, 42 ohm (two cuts a level)   0.34
Metal1 rail between TopMetal1 straps                       0.02
total                                                      0.39
=========================================================  ====

The drop is well within the 24 mV, and stays under 1 mV with feed points
every 800 um, so the straps are sized for current density and routing
rather than for drop. The estimate is replaced by the sign-off figure. In a
chip the drops of the levels add, so the 24 mV is shared between the chip's
grid down to the block pins and the block's own grid.

Sizes and margins
-----------------

SRAM read path
~~~~~~~~~~~~~~

L2 of the link pipeline is the SRAM access, captured by flops placed at the
macro pins with no logic between. From the slow Liberty of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (slow_1p08V_125C), at 0.23 ns clock
transition and 6.6 fF load:

==============================================  ==========
item                                            ns
==============================================  ==========
B_CLK to B_DOUT                                 5.346
with the late derate, x 1.113                   5.950
setup uncertainty                               0.220
setup of sg13g2_sdfrbpq_1, data slew 0.073 ns   0.296
sum                                             6.466
period                                          7.407
left for wire and clock skew                    0.941
==============================================  ==========

If placed timing leaves under 0.3 ns here, the fallback is an even and odd
word interleave between the banks with a two-cycle read per bank.

Hold into the SRAM ports
~~~~~~~~~~~~~~~~~~~~~~~~

The macro needs long hold times on its address and data inputs. The launching
flop is ``sg13g2_sdfrbpq_1`` and the check uses 0.05 ns uncertainty, the early
derate on the data path and an allowance for the unshared leaf stage of the
clock (the spread between late and early derate on it, plus 0.05 ns of
skew). Clock transition is 0.23 ns at slow and 0.10 ns at fast. Slack with
zero, one and two ``sg13g2_dlygate4sd3_1`` in the path:

==========  ============  =========  ========  =========  ============  =========  ========  =========
pin         hold, slow    0 cells    1 cell    2 cells    hold, fast    0 cells    1 cell    2 cells
==========  ============  =========  ========  =========  ============  =========  ========  =========
B_ADDR      0.867         -0.629     -0.055    0.645      0.350         -0.313     -0.073    0.221
B_MEN       0.401         -0.162     0.412     1.112      0.188         -0.152     0.088     0.382
B_REN       0.425         -0.187     0.387     1.087      0.197         -0.161     0.080     0.373
A_ADDR      0.867         -0.629     -0.055    0.645      0.350         -0.313     -0.073    0.221
A_DIN       0.919         -0.681     -0.107    0.593      0.349         -0.313     -0.072    0.221
A_MEN       0.401         -0.162     0.412     1.112      0.188         -0.152     0.088     0.382
A_WEN       0.396         -0.157     0.417     1.117      0.185         -0.149     0.091     0.385
==========  ============  =========  ========  =========  ============  =========  ========  =========

The slow corner binds: the flop launches in 0.39 ns against a hold of up to
0.92 ns, where the fast corner has 0.16 ns against 0.35 ns. Hold repair at the
fast corner alone would leave the slow corner failing. Every address and data
input of both ports therefore gets two delay cells (1.34 ns at slow, 0.56 ns
at fast) and every enable one. Setup stays comfortable through them (4.9 ns
of slack on ``B_MEN`` at slow). Hold is repaired at both corners.

The delay cells are placed in the channel next to the pins that they serve,
after the last fanout buffer of the net. In each channel, a column holds a
facing pair of macros, macro ``j`` of bank 0 and of bank 1, whose pins lie
opposite each other and share the write address, the read address of column
``j`` and the write data bits. Hold repair works pin by pin, so each pin gets
cells of its own rather than one chain for the pair. On the paired floorplan
about 400 to 450 delay cells sit on the SRAM inputs, most of them on
``A_DIN`` (*Design review of brg_vcore*, F1).

Staging window
~~~~~~~~~~~~~~

On four lanes, one link clock takes 16 symbols that span up to 24 stream
bytes, because pixel ``i`` goes to lane ``i mod 4``, and it sends 12 or 24 of
them. The buffer delivers at most 16 bytes per clock, which is also the rate
of a data run, so bytes that cannot be taken are lost to the rest of the run.
The lane mapper sees the window and the bytes arriving from L3 together, and
the window keeps the bytes that are not yet sent.

The buffer is read in 4-byte columns of the word, one per macro of a bank.
Each macro has its own read address, so a read can start at any column and run
into the next word. Release 2.0 reads each column as late as the rate allows,
to meet the link latency below, and the sizes in this section are those of
the earlier rule, in which the window takes as many columns as it has room
for after the bytes that it sends, up to four. A window refilled with whole words
takes one only when all 16 bytes fit. A full window that sends 12 bytes in the
last clock of a unit then keeps a gap that no word fills during the fill, and
the next unit starts short of bytes. With columns, the window starts every
unit full to within 3 bytes.

The smallest window that holds every four-lane run, from the Python model
over every unit length after every reachable window state (*Microarchitecture
of brg_vcore*, "Staging window"):

==========  ===============
read unit   smallest window
==========  ===============
16 bytes    28 bytes
8 bytes     20 bytes
4 bytes     16 bytes
==========  ===============

The window is therefore ``STAGE_BYTES`` bytes over the whole range from 24 to
48, and at 24 the four-lane runs keep at least 10 bytes beyond what they
need. Column reads cost four read addresses instead of one and eight capture
groups instead of two. The late reads of release 2.0 keep at most 16 bytes in
the window, so they hold the rate at every size of the range as well.

With late reads the size no longer sets the rate. The model keeps at most 5,
8 and 16 bytes in the window on one, two and four lanes (``test_late_reads``
passes at exactly these sizes and overflows one byte below), and the lane
mapper reads a window byte only below the level. Every window of 16 bytes or
more therefore sends the same symbols, and the bytes above the 16th are
loaded and never read. ``STAGE_BYTES`` is set to 24, the smallest size that
the specification accepts, for the area below (*Runs*, r20):

===========  ============  =========  =========  =========  ===========
STAGE_BYTES  window flops  instances  registers  cell area  start
                                                            utilization
===========  ============  =========  =========  =========  ===========
48           384 + 48      28,771     5,724      0.497 mm2  53.8%
32           256 + 32      27,730     5,580      0.482 mm2  --
24           192 + 24      27,321     5,508      0.476 mm2  52.9%
===========  ============  =========  =========  =========  ===========

Window flops are the ``win`` and ``mask`` registers, and the cell area and
counts are those of synthesis at its default effort, without the macros. The
start utilization is that of the floorplan on the frozen outline, with one
tie cell for each tied pin; release 2.1 shares tie cells and synthesizes at
high effort, and starts at 51.7% (*Runs*, r22).

Against 48 bytes the window at 24 saves 1,450 instances and 0.021 mm2 of
cells, and the start utilization of the frozen outline falls by 0.9 points.
The four-lane runs at 24, 32 and 48 bytes send the same rate, and every
column still leaves within 8 link clocks of its read. A smaller window would
hold the rate as well, but lies outside the specification's range.

Start watermark and buffer occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case is 1920x1200 at 60 Hz (154 MHz pixel clock, 2080 x 1235 total) on two
HBR2 lanes. The host writes each line of 5760 bytes (360 words) in 720 byte
clocks (9.6 us) within its line time of 13.506 us. The link reads it at
462 MB/s over 12.46 us, in transfer units of 27.38 data symbols per lane
(``TU_VALID`` 28035/1024). The buffer holds 512 words (8192 bytes). Host and
link clocks may differ by 300 ppm either way, which moves the link's line
start against the host's by up to 4.86 us over the 1200 active lines.

The frame lock corrects only a raster that arrives early. A link raster that
is slower than the host never waits at the end of the back porch, so its lag
grows by about 5 us each frame, and with ``V_TOTAL`` equal to the host's 1235
the buffer needs 491 words after 2 frames and 750 after 4. ``V_TOTAL`` is
therefore programmed one line below the host's total (1234 here), with
``H_TOTAL``, ``MVID`` and ``NVID`` at the host's pixel rate. The raster then
always arrives first and holds for 8.5 to 18.5 us per frame, so the vertical
total seen by the sink varies by less than one line.

The margin is the least time, over every word of every line of four frames,
between the word becoming visible to the link side (its write, the pointer
publication and synchronizer, and the fill compare) and its read address,
which leaves 8 link clocks before the word's first symbol at the PHY. It is
also given in bytes of host writing (600 MB/s). Peak occupancy counts written
words not yet released as the write side sees them.

=========  ===================================  ==========================
WATERMARK  margin, worst of both clock offsets  peak occupancy, words
=========  ===================================  ==========================
2048       -1.372 us (-823 bytes)               327 of 512
3072       0.334 us (201 bytes)                 360 of 512
4096       2.041 us (1225 bytes)                396 of 512
5120       3.748 us (2249 bytes)                445 of 512
6144       5.454 us (3273 bytes)                494 of 512
=========  ===================================  ==========================

``WATERMARK`` is set to 4096 bytes for this mode. No line underflows, with
2.04 us (1225 bytes of writing) to spare at the last line when the link is
300 ppm fast, and the buffer never holds more than 396 words, 116 words
(1856 bytes) below full when the link is 300 ppm slow. The model assumes that
the host begins each line's packet at the same point of its line, within a
few byte clocks.

Link latency
~~~~~~~~~~~~

A buffer read address reaches the PHY symbols through the seven stages of the
link pipeline (L1 to L7 in *Microarchitecture of brg_vcore*, "Link
pipeline"), so 7 link clocks are planned and 8 is the limit. The framer
builds each transfer unit from the raster's timing, and the read side must
have fetched its bytes a fixed number of clocks before they leave. The margin
above is computed with the read made 8 clocks before the symbol leaves, so it
holds for any pipeline of up to 8 clocks. A longer pipeline would let the
framer place bytes that have not been read yet, and each further clock costs
about 4.4 bytes of watermark margin.

The packer reads each column as late as the rate allows (*Microarchitecture
of brg_vcore*, "Staging window"), so every column leaves within 8 link clocks
of its read address, counted to the first of its bytes on the lanes. The
model's ``window_shortfalls`` and ``window_line`` (``test_late_reads``,
``test_window_line_ends``) give at most 8 on four lanes and 7 on one and two,
and ``make read-budget`` measures 7 to 8 in every bench run (*Runs*, r18). A
column's later bytes can leave a transfer unit later, where a unit ends
inside a pixel, but the column had to be read for its first byte all the
same. ``rate_buffer.py`` times each buffer word from the first clock that
needs any byte of it, and no column of a word is read more than 8 clocks
before that clock, so the table above holds as computed: ``WATERMARK`` 4096
keeps 2.04 us (1225 bytes of writing) at the last line (``rate_buffer.py``,
latency 8). The symbols now leave 9 clocks after the raster's command
instead of 7, which moves every read 2 clocks later against the write side
and adds about 15 ns, not counted in the figure.

Before release 2.0 the window read columns as soon as it had room (*Runs*,
r13). In ``wuxga2`` the earliest read was 107 clocks before its first symbol,
for the first words of a row, which took 99 clocks (0.73 us) off the margin
and left about 1.31 us (790 bytes of writing).

Scan
----

Every flop is a scan flop, swapped after the floorplan and stitched by location
after the first global placement. There are eight chains, each inside one
clock domain, so no lock-up latches are needed:

==========  ===========  ====================
chains      clock        flops per chain
==========  ===========  ====================
0 to 3      lclk         820 at most
4 to 6      dsi_byteclk  820 at most
7           rclk         820 at most
==========  ===========  ====================

The split differs from the first plan of five ``lclk`` and two
``dsi_byteclk`` chains because the DSI side has about 1,900 flops, more than
two chains of 800 can hold, while the link side fits in four. The chain file
that the flow writes gives each chain's length.

Shift runs at 20 MHz on all three clock ports with ``scan_en`` high.
``test_mode`` bypasses the reset synchronizers, so resets are controlled from
the reset ports during test. Clock gates take ``scan_en`` as their test
enable, so every gated register shifts. No chain ends on a synchronizer's first
stage.

Memory self-test
----------------

The memory self-test adds about 200 flops in the link domain (sequencer, step
counter, the 2-stage compare pipeline and about 70 result bits), about 90 in the
ring domain (the result copy and the start crossing) and a few synchronizer
flops in the DSI domain. The compare is 256 XOR gates and eight 32-input OR
trees, and the first failing word is picked by an 8-way select of 32 bits.
This comes to about 1,100 cells, 4% of the 25,698 cells of release 2.1, so
start utilization stays inside 51 to 53% of the frozen outline. The flops go
into the ``lclk`` chains, which stay under 800 flops each. The result copy
and the start crossing on the ring side take the one ``rclk`` chain to 814
flops (release 3.0 synthesis), so a chain may now hold 820.

One test keeps the BIST enables high for 5134 link clocks: 2 backgrounds of
2560 accesses (256 for each single-operation element and 512 for each of the
four read and write elements), 11 element turns, one clock after the enables
rise and two at the end. That is 38.0 us at 135 MHz.

Every macro is accessed on every link clock of the march, a read on port B and
a write on port A in alternate clocks, while the workload reads one bank of
four macros at most every other clock and writes at the input rate. The test
therefore draws more than the workload, and its power and static IR drop are
given from an activity file of the test beside the workload's. The chip should
run the test at start-up or with the display off, never while other blocks on
the same supply run their own memory tests.

Releases
--------

Release 1.1 added ``LANE_POLARITY`` as an ECO on the routed release 1.0
block. Its RTL and bench changes were patches applied to a copy, and a
layout stage of its own placed 331 cells beside the locked release 1.0
cells, with its own sign-off configuration and a ``[frozen]`` table. That
stage, its rules and both releases are rebuilt from commit 616eaac.

Release 2.0 takes the polarity logic into the RTL unchanged, reads the
staging window's columns late (*Microarchitecture of brg_vcore*, "Staging
window"), and lays the block out again on the outline, pins, pin order and
macro placement of release 1.0. The flow changes in two places. A placement
region below the east band holds the packer's last stage during global
placement, so that the MSA fields, the window's bytes and the lane encoders'
feed no longer meet at the corner below the lower east SRAM. Setup is
repaired to 0.6 ns of slack after the clock tree, because the region draws
the pixel pacer away from the settings registers (run r17).

Release 2.1 keeps the function, the register map, the outline, pins, pin
order and macro placement of release 2.0, and recovers 0.051 mm2 of the
floorplan's cells to start at 51.7%. The staging window is 24 bytes, tied
pins share a tie cell within the library's fanout limit, and synthesis runs
at high effort. The smaller netlist, placed at the density of release 2.0,
gathered round the middle of the array and overflowed the column gap, so it
is placed at a density of 0.5 with the placer looking at its routes, and a
full global route follows the congestion rounds where they leave an overflow
(run r22).
