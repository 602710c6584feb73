r10: one full frame at 60 Hz timing
===================================

The sign-off bench's ``wuxga2`` run keeps the real horizontal timing of
1920x1200 at 60 Hz on two lanes but sends its vertical blanking lines 16 byte
clocks apart and stops after 64 rows, so that it fits the bench's time budget.
This run sends one whole frame and the start of the next in real time: all
1235 lines of the first frame at the host's line period of 1013 byte clocks,
then the VSS and the first 8 rows of the second, which the raster must lock
to after its own vertical blanking. The settings are those of ``wuxga2``
(154 MHz pixel rate from ``MVID`` and ``NVID``, 2080 x 1235 total).

``make full-frame THREADS=1`` at commit d23a2c9 builds the bench on the RTL
(``STAGE_BYTES`` 48) and runs ``+test=full_frame``. The bench's report::

   counters: ecc_single 0 ecc_double 0 crc 0 overflow 0 underflow 0 missing 1 frames 2 status 20
   summary: run=full_frame frames=2 rows=1208 exact=1208 zero=0 msa=4 sr=3 idle_bs=29 link_checks_failed=0 bench_checks_failed=0 time=17240665100
   full_frame: pass

The run was repeated at commit 217c806, after the column reads of the rate
buffer and the clock gates of the lane encoders and the ring, and printed
the same report and figures.

=====================================  ====================  ======================
figure                                 wuxga2 (sign-off)     full frame
=====================================  ====================  ======================
rows checked, exact                    64 of 66              1208 of 1208
underflows (``UNDERFLOW``)             0                     0
frame start to frame start             --                    16.681853 ms
frame rate                             --                    59.945 Hz
pixels per second over the frame       --                    138.11 M
DSI input in bursts                    --                    8.00 bytes per clock
simulated time                         0.92 ms               17.24 ms
=====================================  ====================  ======================

The nominal frame lasts 2080 x 1235 / 154 MHz = 16.6805 ms. The host's frame
of 1235 lines at 1013 byte clocks is 16.6803 ms and the raster's, at the
bench's link period of 7.407 ns, 16.6796 ms, so the raster reaches the hold
first and waits there for the second frame's records, and the frame start to
frame start time ends 1.3 us above the nominal figure. That is the hold of
*Interface of brg_vcore*, "Raster and pacing", which lengthens a frame by less
than one line. ``MISSING`` reads 1 because the host stops after 8 rows of the
second frame and the raster goes on into row 8 before the counters are read;
the bench expects zeros there.

Not covered: the run uses the RTL only and the bench's nominal clocks, with
no ppm offset between host and link, and the second frame is cut after 8
rows. The C++ of this build is compiled without optimization, so the run
takes about 4 minutes on one thread.
