Release 1.2
===========

A release run was made on 2026-12-25 from a clean checkout of commit 1ba46f3 with an
empty build folder, beside the locked limits, by::

   make signoff SIGNOFF_ARGS=--release
   make handoff eco-handoff

``make signoff`` took 65 minutes, on 4 threads for the flow and 6 cores for each
sign-off, beside the SRAM simulations, and ended with exit 0. The frozen DEF and the
ECO's DEF are byte for byte those of run 016. Both configurations passed with
``--release`` and nothing open, and the views of both versions passed their checks
(2,532 arcs within their tolerance, 258 pin boxes and the outline agree). Lines of the
verdicts, frozen version and then the ECO::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  electrical   19 of 19 items passed, 352 s
   PASS  slack        45 of 45 items passed, 355 s
   PASS  lvs          11 of 11 items passed, 1790 s
   PASS  drc          3 of 3 items passed, 2877 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS praxidike_smg: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 668 s
   PASS  slack        45 of 45 items passed, 675 s
   PASS  frozen       6 of 6 items passed, 870 s
   PASS  lvs          11 of 11 items passed, 2023 s
   PASS  drc          3 of 3 items passed, 3050 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS praxidike_smg_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks' summary lines, frozen version and then the ECO::

   SCAN PASS
   XCHECK PASS
   XCHECK PASS
   utilization 50.91% (cells, taps and macros; fill and decap left out)
   0 banned cells of 39627 instances, ceiling 250
   0 cells with no output connected, of 39549 standard cells with outputs (69 tie, diode, fill, tap and decap cells and 9 other instances not judged)
   0 banned cells of 40920 instances, ceiling 0
   SCAN PASS
   XCHECK PASS
   utilization 50.95% (cells, taps and macros; fill and decap left out)
   0 banned cells of 40920 instances, ceiling 0
   0 cells with no output connected, of 39931 standard cells with outputs (980 tie, diode, fill, tap and decap cells and 9 other instances not judged)
   ok    686 changed cells, 1.69% of 40529 frozen standard cells (under 5%): 382 added, 299 resized, 0 removed, 5 moved
   ok    9 macros, 0 moved, changed or missing, 0 new
   ok    114 pins, 0 moved, reshaped or missing, 0 new
   except list holds the 91 moved cells

The N/A rows are the same as in release 1.1: no view is listed as rebuilt, the design
has no hardened sub-block, the project lists no faults of its own, and the frozen
configuration freezes nothing. Nothing is open: neither tb/pending nor signoff/pending
exists. Not part of this run: the CI flow, which the landing runs on its own.

While the run went on, the table of the SRAM simulations was written again from the
finished runs, and it showed that the derates of commit db3c340 had been taken from the
precharge arc (next clock rise to ``dout`` falling) and not from the read (clock fall
to ``dout`` rising). The 32x256 macro's derates cover its read. The 32x512 macro's late
derate of 1.48 falls 7% short of its read's 1.59. Run 018 tried the correction, and its
layout failed the own utilization check, so this run stands as release 1.2 with that
item open.
