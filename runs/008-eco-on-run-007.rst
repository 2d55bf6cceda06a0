ECO on the layout of run 007
============================

The ECO for the kit's late update was run again on the frozen layout of run 007
(``make eco``, eco/eco.tcl). As in run 005 the frozen netlist holds no cell of the
banned families, so the ECO answers only the higher wire capacitance. The flow's own
extraction under the patched rules read the frozen layout as::

   before  slow setup WNS  -0.294 TNS    -0.516  hold WNS   0.377 TNS     0.000
   before  fast setup WNS   4.262 TNS     0.000  hold WNS   0.097 TNS     0.000
   before  slew violations 277, capacitance violations 1, fanout violations 0

The first ECO repaired slew with 5% in hand, as in run 005. It added 134 cells and
resized 68, and its sign-off failed one check::

   FAIL  electrical   17 of 19 items passed, 339 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst scan_en_tree_281/A 0.505 ns (at most 0.5),
           scan_en_tree_286/A 0.5013 ns (at most 0.5)

Both pins belong to scan-enable tree buffers whose input nets the repair had rebuilt,
and their routed slew came out 6% above the estimate that the repair worked to. The
slew margin is now 10%. The second ECO added 392 cells (374 slew buffers, 17 hold
buffers and one load buffer) and resized 224, 1.55% of the 39,663 frozen cells. It
moved no macro, pin or unchanged cell. Legalization moved 55 of the resized cells by at
most 6.9 um, with every unchanged cell locked, and those are the frozen table's
exceptions. Detailed routing cured the antenna violations of 18 nets with 21 metal
bridges and no cell.

The whole sign-off of the ECO configuration, with ``--record`` given
(build/signoff/praxidike_smg_eco), then ended::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 36 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  crossings    7 of 7 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  placement    4 of 4 items passed, 141 s
   PASS  antenna      1 of 1 items passed, 150 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 209 s
   PASS  corners      17 of 17 items passed, 214 s
   PASS  slack        45 of 45 items passed, 214 s
   PASS  frozen       6 of 6 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 336 s
   PASS  exceptions   3 of 3 items passed, 336 s
   PASS  constrained  19 of 19 items passed, 337 s
   PASS  sdc          23 of 23 items passed, 338 s
   PASS  macros       11 of 11 items passed, 364 s
   PASS  power        4 of 4 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 597 s
   PASS  ir           2 of 2 items passed, 637 s
   PASS  routing      6 of 6 items passed, 691 s
   PASS  rtl          7 of 7 items passed, 760 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  lvs          11 of 11 items passed, 816 s
   PASS  drc          3 of 3 items passed, 1314 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS praxidike_smg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

================================= ====================== ======================
Figure (sign-off, patched kit)    First ECO, 5% margin   ECO, 10% margin
================================= ====================== ======================
setup, func ss                    +0.194 ns              +0.197 ns
hold, shift ff                    +0.066 ns              +0.065 ns
slew pins over the limit          3                      0
cells added, resized, removed     134, 68, 0             392, 224, 0
changed share of 39,663 cells     0.51%                  1.55% (sign-off's goal,
                                                         counting the 55 moved
                                                         cells twice: 1.69%)
banned cells                      0                      0
router violations, DRC markers    0, not run             0, 0
clock skew, port skew             0.440 ns, 0.232 ns     0.442 ns, 0.234 ns
================================= ====================== ======================

The project's own checks on the ECO version (``make eco-own-checks``) pass: the scan
shift through all eight chains, the four-state reset check of the netlist, utilization
(50.78%), the floorplan and scan check, the clock report under the patched kit, no
banned cell, no gate with an open output, and the ECO's targets (9 macros and 114 pins
unchanged, 616 changed cells, all listed in the ECO's change report and seen in the two
DEFs). ``make eco-equivalence`` proves the ECO netlist equal to the frozen final netlist
with every scan port free, 42,466 compare points in 1.0 s, so the slew buffers on the
scan-enable nets are covered. ``make final-equivalence`` proves the frozen final netlist
equal to the placed one in 1.3 s, and CI proves the placed one equal to the RTL. The
path that swaps banned cells was not exercised, because the frozen netlist has none.

