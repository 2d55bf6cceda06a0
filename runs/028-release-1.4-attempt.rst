Run 028: release run of the delayed read captures, failed
=========================================================

On 2026-12-26 ``make signoff THREADS=4 SIGNOFF_CORES=6 SIGNOFF_ARGS=--release`` ran
from a clean checkout of commit dd31edb with an empty build folder, beside the locked
limits. Its frozen DEF is byte for byte that of run 027. Both sign-offs failed, so
release 1.4 was not made, and ``make handoff eco-handoff`` was not run. Release 1.3
stays the release.

Verdicts::

   FAIL  electrical   15 of 19 items passed, 960 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_colbank[5].u_mem.u_port1_gate.u_cell/CLK 1.137 ns (at most 0.5), sram_capture_delay20080063/X 1.137 ns (at most 0.5)
   FAIL  clocks       12 of 16 items passed, 1199 s
         fail port_skew/func/ss_100C_1v60/core_clk: 1.6378 ns (at most 0.5), u_colbank[5].u_mem.port0_read_data[9]$_DFF_P_/CLK at 5.643, mean 4.005; 2 of 131 port registers over
   PASS  drc          3 of 3 items passed, 2702 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL praxidike_smg (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

   FAIL  electrical   17 of 19 items passed, 372 s
         fail slew/func/ss_100C_1v60: 6 pins over; worst u_colbank[5].u_mem.u_port1_gate.u_cell/CLK 0.627 ns (at most 0.5), sram_capture_delay2682578/X 0.6263 ns (at most 0.5)
   FAIL  clocks       14 of 16 items passed, 538 s
         fail port_skew/func/ss_100C_1v60/core_clk: 1.423 ns (at most 0.5), u_colbank[4].u_mem.port0_read_data[9]$_DFF_P_/CLK at 5.513, mean 4.09; 2 of 131 port registers over
   FAIL  frozen       5 of 6 items passed, 561 s
         fail placement: 29 changes: sram_capture_delay10279965 (removed), ...
   FAIL  record       17 of 18 items passed, 0 s
         fail eco_changed_cells_pct: 2.0505, recorded as 1.9384 (within 0.0388)
   SIGNOFF FAIL praxidike_smg_eco (not signed off): 27 passed; failed: frozen, clocks, electrical, record; not applicable: rebuilt, levels, faults

Causes
------

- Port skew. The scan stitch keeps a port's capture registers together, and where a
  group came first in a chain its first register took ``scan_in``. Sign-off counts a
  register that a port feeds as a port register and holds its clock near the mean of
  those, which a capture register clocked 1.4 to 1.6 ns late breaks.
- Slew. The capture step places its buffers beside the driver of the gate's clock, so
  the last of them, a clkbuf_1, drives the wire to the gate. On the second port of the
  sixth column bank that wire is long enough for 1.137 ns at ss.
- Frozen. The ECO takes some of the frozen layout's capture buffers out, and the except
  list held moved cells only. scripts/eco_except.py now lists removed cells too, and
  rejected the old list (113 cells against 84).
- Record. The goals were not part of run 027's ``--record``, so the ECO's changed share
  kept release 1.3's figure. It was recorded again with ``--only frozen,goals,record``
  on this run's build.

The own checks ran as in run 027: the SRAM margins of both versions and the ECO
version's utilization fail, and every other own check passed (floorplan and scan, chain
lengths 1,200 to 1,201, scan shift, four-state reset, banned cells, open outputs, clock
report, hold classes, ring report, the ECO's 1.85% of changed cells, and both netlist
proofs).

Correction (run 029): in this run the failing SRAM margin check stopped ``make
own-checks`` of the frozen version, whose other checks were prerequisites of the same
target, so the frozen version's hold classes, ring report, scan shift, four-state
check, utilization, banned cells and open outputs did not run here. The list above
holds for the ECO version, whose checks run under make -k. Commit 2bff738 runs every
own check of the frozen version too.

Not done
--------

A start of each chain on a register that is not a delayed capture, and a larger last
buffer ahead of each capture gate, were tried in the flow after this run. The first
moved the placement, and with the second the capture step stopped early on two column
bank ports (a read margin of -2.294 ns on one), so neither was kept, and the layout
stays that of run 027. Both failures stand in signoff/pending.
