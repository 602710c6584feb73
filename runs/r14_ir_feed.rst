r14: static IR drop at coarser chip feeds
=========================================

Sign-off feeds the block where TopMetal2 straps every 200 um would cross its
TopMetal1 straps. To give the chip the drop at a coarser grid, the feed
points of a 400 um and an 800 um pitch were written from the routed DEF of
release 1.0 by ``flow/power_sources.py``, with the arguments of ``make
power-sources`` (``VSS`` straps half a pitch above ``VDD``), and sign-off's ``ir`` check was run on
that layout with ``signoff/brg_vcore_feed.toml``, whose include path takes
the pitch from ``-D pitch``::

   signoff run signoff/brg_vcore_feed.toml -D build=BUILD -D pitch=400 --only ir -j 4 --out build/signoff/feed400
   signoff run signoff/brg_vcore_feed.toml -D build=BUILD -D pitch=800 --only ir -j 4 --out build/signoff/feed800

with BUILD the release build folder (``make ir-feed`` runs both). Each run
took about 15 minutes, most of it the power analysis with its workload
simulation.

==========  ======================  ======================  =================
run         pitch, points per net   ``VDD``                 ``VSS``
==========  ======================  ======================  =================
release3    200 um, 234 and 234     1.90 mV (0.176 %)       1.46 mV (0.135 %)
feed200     200 um, 234 and 234     1.90 mV (0.176 %)       1.46 mV (0.135 %)
feed400     400 um, 117 and 117     2.06 mV (0.191 %)       1.76 mV (0.163 %)
feed800     800 um, 78 and 39       2.29 mV (0.212 %)       3.36 mV (0.311 %)
==========  ======================  ======================  =================

``feed200`` is the same configuration without a pitch, which reads the
sign-off feed, and repeats the figures of ``release3``. Its power per
instance, like that of ``feed400`` and ``feed800``, equals the one of
``release3`` line by line (28.03 mW), so only the feed differs. The worst
points stay at the same two clock buffers (``clkbuf_leaf_199_lclk`` on
``VDD``, ``clkbuf_leaf_4__00861_`` on ``VSS``). At 800 um ``VSS`` has a
single strap, at y = 800 um, and its drop more than doubles. Every figure is
far inside the block's 24 mV (2.22 % of 1.08 V).

Not covered: other strap positions at the same pitch, the chip's own grid
from its pads to these points, and dynamic drop.
