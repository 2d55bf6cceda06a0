Release 1.1
===========

The release run was made on 2026-12-25 from a clean checkout of commit 12e806d with an
empty build folder, beside the locked limits, by::

   make signoff SIGNOFF_ARGS=--release
   make handoff eco-handoff

``make signoff`` took 31 minutes, on 4 threads for the flow and 6 cores for each
sign-off. It built every level from the RTL to GDS, ran the ECO, both whole sign-offs
with ``--release``, every own check of both versions, the ECO's targets and the three
netlist proofs, and ended with exit 0. The frozen DEF and the ECO's DEF are byte for
byte those of runs 011 and 012, and the hand-off models' check reports are those of the
views built from runs 011 and 012, so every figure of those runs stands for the
release. The GDS files differ from those runs only in the date in their header.

The frozen configuration (build/signoff/praxidike_smg/report.json: verdict PASS,
release true)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  crossings    7 of 7 items passed, 64 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  placement    4 of 4 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 204 s
   PASS  corners      12 of 12 items passed, 204 s
   PASS  slack        45 of 45 items passed, 211 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  exceptions   3 of 3 items passed, 408 s
   PASS  clocks       16 of 16 items passed, 408 s
   PASS  constrained  19 of 19 items passed, 408 s
   PASS  sdc          23 of 23 items passed, 412 s
   PASS  power        4 of 4 items passed, 418 s
   PASS  macros       11 of 11 items passed, 498 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  routing      6 of 6 items passed, 732 s
   PASS  lvs          11 of 11 items passed, 871 s
   PASS  rtl          7 of 7 items passed, 958 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  mutants      2 of 2 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 1418 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS praxidike_smg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO configuration (build/signoff/praxidike_smg_eco/report.json: verdict PASS,
release true)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  crossings    7 of 7 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   19 of 19 items passed, 172 s
   PASS  slack        45 of 45 items passed, 177 s
   PASS  antenna      1 of 1 items passed, 178 s
   PASS  corners      17 of 17 items passed, 181 s
   PASS  grid         7 of 7 items passed, 252 s
   PASS  placement    4 of 4 items passed, 274 s
   PASS  frozen       6 of 6 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 333 s
   PASS  bench        16 of 16 items passed, 514 s
   PASS  routing      6 of 6 items passed, 557 s
   PASS  constrained  19 of 19 items passed, 564 s
   PASS  clocks       16 of 16 items passed, 564 s
   PASS  exceptions   3 of 3 items passed, 564 s
   PASS  sdc          23 of 23 items passed, 564 s
   PASS  power        4 of 4 items passed, 701 s
   PASS  ir           2 of 2 items passed, 795 s
   PASS  macros       11 of 11 items passed, 906 s
   PASS  lvs          11 of 11 items passed, 927 s
   PASS  rtl          7 of 7 items passed, 980 s
   PASS  gatesim      24 of 24 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 1457 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS praxidike_smg_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks' summary lines, frozen version and then the ECO::

   SCAN PASS
   XCHECK PASS
   utilization 50.87% (cells, taps and macros; fill and decap left out)
   0 banned cells of 39324 instances, ceiling 250
   0 cells with no output connected, of 39241 standard cells with outputs (74 tie, diode, fill, tap and decap cells and 9 other instances not judged)
   result            equivalent (exit 0)
   SCAN PASS
   XCHECK PASS
   utilization 50.91% (cells, taps and macros; fill and decap left out)
   0 banned cells of 40585 instances, ceiling 0
   0 cells with no output connected, of 39672 standard cells with outputs (904 tie, diode, fill, tap and decap cells and 9 other instances not judged)
   ok    667 changed cells, 1.66% of 40145 frozen standard cells (under 5%): 431 added, 236 resized, 0 removed, 0 moved
   ok    9 macros, 0 moved, changed or missing, 0 new
   ok    114 pins, 0 moved, reshaped or missing, 0 new
   except list holds the 66 moved resized cells
   result            equivalent (exit 0)

The floorplan and scan checks, the clock reports, the SRAM margins and the ring report
passed on both versions as well (0 missed). ``make handoff eco-handoff`` then built the
views of both versions from the same build in 2 minutes and checked them::

   PASS: 2532 arcs within their tolerance.
   PASS: 258 pin boxes and the outline agree.

for each version.

The N/A rows are the same as in release 1.0: no view is listed as rebuilt, the design
has no hardened sub-block, the project lists no faults of its own, and the frozen
configuration freezes nothing. Nothing is open: neither tb/pending nor signoff/pending
exists. Not part of this run: the CI flow, which the landing runs on its own.
