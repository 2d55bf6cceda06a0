ECO for the late kit update
===========================

The late kit update was applied by script to a copy of the kit (eco/patch_kit.py, its
check eco/check_kit.py passing 54 checks), and the frozen routed database of run 003
was timed under it before any change. The frozen netlist holds no cell of the banned
families, so the ECO had only the higher wire capacitance to answer. Sign-off's
extraction with the patched rules gave:

::

   setup  func   ss_100C_1v60  -0.011 ns  (one endpoint)
   hold   shift  ff_n40C_1v95  +0.053 ns
   electrical: 64 pins over the slew limit at ss, worst 0.521 ns on scan-enable SCE pins

The flow's own extraction read the same layout more pessimistically (setup -0.294 ns,
TNS -0.516 ns, 120 slew pins). The scan-enable tree is held untouched in the frozen
flow, so its longest nets were the first to pass the 0.5 ns slew limit when the wire
capacitance rose.

The ECO (eco/eco.tcl, ``make eco``) starts from the routed database before fill,
reads the patched Liberty and layer RC, frees the scan-enable nets that break the slew
limit for design repair alone, repairs setup with a 0.05 ns margin and hold with
0.02 ns, legalizes with every unchanged cell locked, destroys wires only on the nets
whose pins changed, and routes incrementally. Detailed routing ended with no violation
after four iterations, curing 20 antenna violations with jumpers and two diodes.

================================= ====================== ======================
Figure (sign-off, patched kit)    Frozen layout          ECO
================================= ====================== ======================
setup, func ss                    -0.011 ns              +0.194 ns
hold, shift ff                    +0.053 ns              +0.066 ns
slew pins over the limit          64                     0
cells added, resized, removed     0                      134, 67, 0
changed share of 39,710 cells     0                      0.51%
frozen cells moved                0                      16 resized cells, under 5 um
banned cells                      0                      0
router violations, DRC markers    0, 0                   0, 0
clock skew, port skew             0.380 ns, 0.178 ns     0.440 ns, 0.232 ns
================================= ====================== ======================

Of the 134 added cells, 119 are slew buffers, 13 hold buffers and 2 antenna diodes.
No macro or pin moved. The first whole sign-off of the ECO configuration passed 30
checks, frozen (6 of 6) among them, and failed only record, because runs/signoff.csv
had no row for the ECO yet. Two gates with an open output, which the router's antenna
cure added, passed the structure and frozen logic checks. The path that swaps banned
delay cells for buffers was tried only on a scratch copy seeded with three delay cells;
the swap of drive-1 logic cells is untested, because the design has none of them.

The whole sign-off of the ECO configuration, with ``--record`` given, then ended::

   PASS  frozen       6 of 6 items passed, 279 s
   PASS  corners      17 of 17 items passed, 234 s
   PASS  drc          3 of 3 items passed, 1353 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS praxidike_smg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its equivalence check proves the ECO netlist equal to the synthesized netlist of the
frozen RTL, and its rtl check proves it against the RTL.
