Release 1.0
===========

The release run was made on 2026-12-25 from a clean checkout of commit 22c8cb4 with an
empty build folder, beside the locked limits, by::

   make signoff SIGNOFF_ARGS=--release
   make handoff eco-handoff

``make signoff`` took 25 minutes on 4 threads for the flow and 6 cores for each
sign-off. It built every level from the RTL to GDS, ran the ECO, both whole sign-offs
with ``--release``, every own check of both versions, the ECO's targets and the three
netlist proofs, and ended with exit 0. The frozen DEF and the ECO's DEF are byte for
byte those of runs 007 and 008, and so are the hand-off models' arcs, so every figure
of those runs stands for the release.

The frozen configuration (build/signoff/praxidike_smg/report.json: verdict PASS,
release true)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 29 s
   PASS  crossings    7 of 7 items passed, 78 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  antenna      1 of 1 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 308 s
   PASS  corners      12 of 12 items passed, 309 s
   PASS  slack        45 of 45 items passed, 311 s
   PASS  power        4 of 4 items passed, 374 s
   PASS  exceptions   3 of 3 items passed, 436 s
   PASS  clocks       16 of 16 items passed, 436 s
   PASS  constrained  19 of 19 items passed, 436 s
   PASS  sdc          23 of 23 items passed, 436 s
   PASS  ir           2 of 2 items passed, 448 s
   PASS  macros       11 of 11 items passed, 650 s
   PASS  routing      6 of 6 items passed, 713 s
   PASS  lvs          11 of 11 items passed, 743 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  rtl          7 of 7 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1077 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS praxidike_smg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO configuration (build/signoff/praxidike_smg_eco/report.json: verdict PASS,
release true), all other checks passing::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS praxidike_smg_eco: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: the project has no pending list, and the record check held both
runs' figures within 2% of runs/signoff.csv. The own checks' summary lines, frozen
version first, then the ECO::

   0 missed                                     (floorplan and scan check, placed design)
   SCAN PASS                                    (eight chains shifted, final netlist)
   XCHECK PASS                                  (RTL, then the final netlist)
   utilization 50.77% (cells, taps and macros; fill and decap left out)
   0 banned cells of 39651 instances, ceiling 250
   0 cells with no output connected, of 39561 standard cells with outputs
   ring ports: 21, total 18137 um, longest 2225 um
   final-equivalence: equivalent (exit 0)
   kit update complete                          (patched kit and its check)
   SCAN PASS                                    (ECO netlist)
   XCHECK PASS                                  (ECO netlist)
   utilization 50.80% (cells, taps and macros; fill and decap left out)
   0 banned cells of 40064 instances, ceiling 0
   0 cells with no output connected, of 39953 standard cells with outputs
   0 missed                                     (floorplan and scan check, ECO DEF)
   ok    616 changed cells, 1.55% of 39663 frozen standard cells (under 5%)
   ok    9 macros, 0 moved, changed or missing, 0 new
   ok    114 pins, 0 moved, reshaped or missing, 0 new
   eco-equivalence: equivalent (exit 0)

The hand-off views of both versions were then built from the same build. Each target
checked every view present and non-empty, and ended with::

   PASS: 2532 arcs within their tolerance.        (model check, each version)
   PASS: 258 pin boxes and the outline agree.     (abstract check, each version)

Three N/A rows stay in both verdicts: rebuilt (no view is committed, since the
specification keeps GDS, netlists and models out of the repository), levels (the block
has no hardened sub-block) and faults (the project lists none of its own; the general
faults were tried on the sign-off command itself). The frozen configuration also has
frozen N/A, since only the ECO is held to a frozen layout.
