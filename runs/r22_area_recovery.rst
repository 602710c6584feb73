r22: area recovery to the 52% start utilization
===============================================

The floorplan of release 2.0 held 0.5179 mm2 of standard cells and 0.7701
mm2 of SRAM in the frozen core of 2.3938 mm2, a start utilization of 53.8%
against the specification's 52% (band 51 to 53%). At 52.0% the cells may
take 0.4746 mm2. Three levers were taken, each on its own, and the layout
flow was then changed where the smaller netlist needed it. Every build ran
``make cts`` or ``make final`` from synthesis with 3 to 8 threads; the
figures do not depend on the thread count (the final DEF of 8 threads equals
that of 4).

Levers
------

Shared tie cells
   The floorplan gave each tied pin a tie cell of its own: 1,790
   ``tielo`` and 1,032 ``tiehi``, 0.0205 mm2, of which 2,048 held SRAM pins
   (BIST inputs, masks, the read port's unused ``B_DIN`` and ``B_BM``, the
   delay pins), 735 the ``RESET_B`` of flops without a reset and 39 constant
   logic inputs. Now tied pins of one SRAM that lie within 20 um of the
   first pin of their group share one tie cell, up to the library's fanout
   limit of 8, and the tied pins of cells share one by register at the
   floorplan (2,822 cells fall to 502). After global placement the pins of
   cells are grouped again by place, in squares of 40 um, up to 8 pins a
   tie cell at the middle of its pins (226 tie cells, 610 in all). The
   tie nets are then marked do-not-touch, so that neither the placement's
   buffering nor the repairs split them. ``scripts/check_floorplan.py``
   holds every tie net of the placed design to the fanout limit and its
   loads to 60 um of the tie cell (farthest load 50.0 um, an SRAM BIST mask
   pin), and fails the two faulty layouts of ``tests/cases/layout_variants.py``
   (a tie cell moved 600 um, a tie net given nine more pins). The placed
   design holds 108 more tie cells than the floorplan (784 um2, 0.03
   points).
``STAGE_BYTES`` 24
   Run r20: 216 window and mask flops and 1,450 synthesized instances go.
Synthesis at high effort
   The synthesis effort was raised from the default to high, which maps
   for area where paths have slack. A goal of area at the default effort
   was tried as well and saved a sixth as much.

Each row adds its lever to the one above, apart from the two alternatives
at the foot. Start utilization is that of the floorplan check, placed
slack the worst of all clocks at slow before the clock tree (ideal clocks,
no repair), and clock-tree slack that of ``lclk`` after the tree and the
setup repair, which also gives the repair's cells and area. All rows use
the flow of this release but the first, which is release 2.0's (r19).

========================================  ==========  ========  ======  =============  ===========  ===========
build                                     synth.      cell      start   placed setup   after tree   setup
                                          cells       area      util.   / hold, ns     setup, ns    repair
                                                      (um2)
========================================  ==========  ========  ======  =============  ===========  ===========
release 2.0 (r19)                         28,771      497,283   53.8%   +0.120 /       +0.778       --
                                                                        -0.512
shared tie cells, 48 bytes                28,771      497,283   53.1%   -0.108 /       +0.643       +485,
                                                                        -0.496                      4,625 um2
and ``STAGE_BYTES`` 24                    27,321      476,044   52.2%   -0.299 /       +0.680       +383,
                                                                        -0.524                      2,635 um2
and high effort (adopted)                 25,706      463,181   51.7%   +0.016 /       +0.623       +650,
                                                                        -0.487                      5,487 um2
high effort alone, 48 bytes               27,221      485,463   52.6%   -0.590 /       +0.404       +360,
                                                                        -0.567                      3,935 um2
area goal, 24 bytes, default effort       27,163      474,057   52.1%   -0.046 /       +0.690       +458,
                                                                        -0.497                      3,801 um2
========================================  ==========  ========  ======  =============  ===========  ===========

Cell area is that of the synthesis report. The floorplan adds the tie
cells (3,643 um2 in the adopted build) and nothing else. Placed setup before
the tree moves by up to 0.6 ns from one netlist to the next with no change
of the worst path's logic (raster settings and the packer's read decision),
so only the figures after the tree and its repair judge a lever's cost. The
levers together take the start to 51.7%, within the band and 0.3 points
under the aim. Window bytes 16 to 23 are still loaded and never read (run
r20); logic that no report showed as unused was not looked for further,
since the aim was met.

Setup repair after the clock tree
---------------------------------

The repair to 0.6 ns of slack adds 650 cells and 5,487 um2 (0.23 points of
placed utilization) in the adopted build. A trial at 0.8 ns reached only
+0.639 ns, for 606 cells, and ended the flow at +0.398 ns against +0.419 ns,
so the margin stays at 0.6 ns.

Routing the smaller netlist
---------------------------

With the release 2.0 flow the adopted netlist overflowed the first global
route by 891 tracks, and the congestion rounds of r17 made it worse (650,
773 and 475 gcells over capacity in three rounds), while moving a flop of the
read side 180 um. The overflow lay on Metal2 and Metal4 in the column gap
between the two SRAMs of each row, over all four rows, and the router's
guides showed why: 170 nets crossed the gap of the second row against 143
in release 2.0, most of them between the upper channel and the south band.
The placement picture showed the cells gathered round the middle of the
array, with the south-west corner and the lower west band empty, where
release 2.0 had filled them. Less cell area at the same target density
(0.6) leaves the placer free to pack the logic closer to the middle, and its
routes to the channels then take the gap.

The placements before (density 0.6) and after (0.5, adopted), and the
gcells over capacity at the first global route of each, over the SRAM array
(``flow/congestion_map.py``):

.. image:: images/r22_placement_before.png
.. image:: images/r22_placement_after.png
.. image:: images/r22_congestion_before.png
.. image:: images/r22_congestion_after.png

Trials, each from global placement, first global route in tracks over
capacity (routability-driven placement from the second row on):

==============================================================  ===========
trial                                                           first route
==============================================================  ===========
release 2.0 flow                                                891
routability-driven placement, draws 1 to 4                      891, 2,040,
                                                                824, 1,689
gap layers cut by 0.15 only (a region adjustment)               4,486
channels held to 30, 40 or 50% density in global placement      1,372, 2,111,
                                                                931
channels kept to the cells on SRAM signal pins (a fence)        2,291
200 router rounds in place of 50                                891
density 0.5, draws 1 to 3                                       2, 30, 1,098
density 0.5, route demand aim 0.9 (adopted), draws 1 and 3      7, 1,309
==============================================================  ===========

The router's region adjustment only adds to the layer's cut, so it cannot
give the cell-free gap more tracks. The fence failed twice: with all cells
on SRAM pins it needed twice the channels' rows, and with the clock sinks
left out (850 cells) the drivers of the write side went to the bands and
their nets filled the gap. At a density of 0.5 the cells reach the corners
again. The adopted build's first route is 7 tracks over; the congestion
rounds leave 10 gcells, and a full route of every net on the cells' new
places, which the routing stage now runs where the rounds leave any
overflow, ends at 0 tracks. The route stage's overflow check then reads
``route: global route overflow 0 tracks``.

The zero rests on the placement draw. The third draw at the adopted
settings left 1,351 tracks before detailed routing, so the gap stays the
block's tightest resource, and a netlist change will need this checked
again.

Timing of the adopted layout
----------------------------

The flow's final stage gave setup +0.419 ns and hold +0.056 ns (slow and
fast), and sign-off's ``slack`` group +0.587 and +0.029 ns. The hold figure
was a scan hop (``u_tu_pack.frame_l3[26]`` to the scan input of
``u_raster.cur[121]``) at the fast corner. The hold repair on the extracted
routes now aims at 0.08 ns in place of 0.05, and sign-off reads +0.054 ns
with setup unchanged. Release 2.0 had +0.831 ns of setup at sign-off. The
flow's worst path is the packer's read decision (``u_tu_pack.plan_s2``
through 36 cells to ``u_rb_read.words_left``), with 0.37 ns of clock skew
against it; the spread placement lengthens its wires, and the repair after
the tree cannot take it past +0.64 ns. Sign-off's worst path is an SRAM
read (run r23). A trial that repeated the repairs after the full route
ended at +0.354 ns and was dropped.

Not done
--------

No sign-off run was made of the lever builds; they were taken to the clock
tree only. The area goal alternative was not laid out further.
