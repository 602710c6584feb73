r16: release 1.1 and release 1.0 from one make signoff
======================================================

A clean clone of commit 9e6bedd ran ``make signoff THREADS=8
SIGNOFF_THREADS=7 SIGNOFF_RECORD=--record`` once. It built release 1.0 from
its RTL, constraints and scripts to GDS, with a final DEF identical to that
of ``release3`` (r12), then the ECO of release 1.1 on it (r15), the views of
both with their read-back checks, and the project's own checks of both
layouts, and ran both sign-off configurations side by side. The builds and
checks took 26 minutes, and the two sign-off runs 112 minutes.

Own checks, release 1.0: clock report, trunks (100% of 43.5 mm), scan shift
(8 chains, 5,570 flops), four-state run, gating report (63.4%), the floorplan
check (OPEN, start utilization listed), pin order, the meet run with its
three faults, and the read budget (OPEN, listed: largest 345 link clocks in
``flow``, 7 through the pipeline). Release 1.1: clock report, trunks (100%),
scan shift (8 chains, 5,618 flops), four-state run, gating report (63.3%),
the floorplan targets and pin order of the final DEF, and the gate
equivalence of the patched lane encoder with its two faulty copies caught.

Release 1.0, run ``brg_vcore``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 917 s
   PASS  lvs          10 of 10 items passed, 1026 s
   PASS  slack        42 of 42 items passed, 1754 s
   PASS  bench        17 of 17 items passed, 2343 s
   PASS  coverage     3 of 3 items passed, 2796 s
   PASS  gatesim      24 of 24 items passed, 3622 s
   PASS  ir           2 of 2 items passed, 3730 s
   PASS  mutants      2 of 2 items passed, 3849 s
   PASS  drc          3 of 3 items passed, 4018 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brg_vcore: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1, run ``brg_vcore_eco1``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  frozen       7 of 7 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 1893 s
   PASS  bench        17 of 17 items passed, 5548 s
   PASS  lvs          10 of 10 items passed, 5674 s
   PASS  coverage     3 of 3 items passed, 6173 s
   PASS  slack        42 of 42 items passed, 6190 s
   PASS  gatesim      24 of 24 items passed, 6360 s
   PASS  ir           2 of 2 items passed, 6416 s
   PASS  mutants      2 of 2 items passed, 6564 s
   PASS  drc          3 of 3 items passed, 6741 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brg_vcore_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==============  ==============
figure                          release 1.0     release 1.1
==============================  ==============  ==============
setup WNS, func, slow           +0.596 ns       +0.541 ns
hold WNS, fast, func and shift  +0.047 ns       +0.046 ns
static IR drop                  1.90 mV         1.90 mV
power, workload, slow           28.03 mW        28.31 mW
synthesized cells               28,189          28,246
cells added / nets rerouted     --              331 / 766
mutants, all / control          96.7% / 100.0%  96.7% / 100.0%
==============================  ==============  ==============

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``); the
release 1.0 rows are unchanged from ``release3``.
