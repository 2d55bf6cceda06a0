Release 1.3
===========

Release 1.3 is commit 6142cfb. On 2026-12-26 ``make signoff THREADS=4 SIGNOFF_CORES=6
SIGNOFF_ARGS=--release`` ran from a clean checkout of that commit with an empty build
folder, beside the locked limits, in 51 minutes, and ``make handoff eco-handoff`` built
the views of both versions from that build. It exited 0.

The frozen and ECO DEF files of this run are byte for byte those of runs 021 and 022, so
the figures of those runs are the release's.

Verdicts::

   PASS  drc          3 of 3 items passed, 2185 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS praxidike_smg: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 489 s
   PASS  drc          3 of 3 items passed, 2249 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS praxidike_smg_eco: 31 passed; not applicable: rebuilt, levels, faults

The N/A rows: the frozen configuration freezes nothing (the ECO's does), no view is
listed as rebuilt, no macro is a hardened block, and no fault is planted for a run.

Own checks, as the run printed them (both versions where two lines are given)::

   ok    outline 2615.10 x 1961.12 um, ratio 1.3335 (4:3)
   ok    utilization 48.09% (...); placed 50.32%
   utilization 50.92% (cells, taps and macros; fill and decap left out)
   utilization 50.97% (cells, taps and macros; fill and decap left out)
   ok    chain lengths [1200, 1200, 1200, 1201, 1200, 1200, 1200, 1200], within 10%
   scan shift passed
   X check passed
   ok    0 instances of the 17 banned cells in the ECO
   ok    689 changed cells, 1.69% of 40704 frozen standard cells (under 5%): 389 added, 296 resized, 0 removed, 4 moved
   result            equivalent (exit 0)

``make sram-margins`` and ``make hold-classes`` passed in the same run, with the
figures of run 021 (the layouts are the same).

Hand-off views, both versions::

   PASS: 2532 arcs within their tolerance.
   PASS: 258 pin boxes and the outline agree.

The largest model differences by interface are in doc/integration.rst. Nothing is open.
