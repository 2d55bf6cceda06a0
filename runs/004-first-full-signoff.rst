First full sign-off
===================

The whole sign-off ran on the routed design of run 003 (RTL at eb3f37d, flow at
4f5035a), every group, in func and shift at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. It took 24 minutes at 12 cores, DRC being the longest check (1,414 s).
27 checks passed and three failed:

::

   FAIL  structure    5 of 6 items passed, 25 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   FAIL  crossings    1 of 2 items passed, 72 s
           fail unlisted/func: 1195 crossings with no [[crossing]] entry: core_rst_n
           (asynchronous) to u_ring.u_core_sync.sync_first (ring_clk), ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for praxidike_smg: run once with --record
   SIGNOFF FAIL praxidike_smg (not signed off): 27 passed; failed: structure, crossings, record

None of the three asked for a change to the design. The latch is the lockup latch
where scan chain 0 passes from ring_clk to core_clk registers. The crossings are the
register handshake (request and acknowledge into their synchronizers, held write data,
address and direction, and the read hold, each qualified by a synchronized handshake
signal) and the two reset ports. The configuration now lists the latch and the five
crossing schemes with their reasons, and both checks pass on the same layout
(``--only structure,crossings``). The record is written by the next whole run.

Figures of this run:

=============================== ====================== ==============================
Figure                          Value                  Limit
=============================== ====================== ==============================
setup slack (func, ss)          +0.283 ns              0
hold slack (shift, ff)          +0.048 ns              0
clock skew, port skew           0.380 ns, 0.178 ns     port skew 3% of the period
clock-pin slew (typical)        104 ps                 150 ps
static IR drop                  0.04% (0.73 mV)        3%
power (bench workload)          102.0 mW               none
DRC markers, router violations  0, 0                   0
LVS                             11 of 11 items         clean
utilization                     50.77%                 48% at the floorplan
synthesized cells               30,743                 57,000 (1.5 x 38,000)
mutants                         29 of 30, 20 of 20     26 of 30, 14 of 20
coverage                        99.2% lines,           90%
                                98.4% branches
bench slot, tail                27,641, 3,676 cycles   38,000, 7,000
=============================== ====================== ==============================

What the run left out or estimated, as its notes say: the SRAMs have typical timing
views only, so paths through them are estimates with a 10% derate; their power and the
IR drop rest on Liberty and the 4 mW a macro of the specification; the grid is fed
over its 73 met5 pin shapes of each supply, which is how the chip grid joins the
block, so the drop is that of the block alone; the SRAMs are black boxes in DRC and
LVS; density was not checked; glitch power is left out. The equivalence proof of the
final netlist against the RTL holds for scan_en and scan_mode at 0; 791 of 29,380 compare
points in the convolver's adder tree rest on 20,000 random cycles. The mutant that
survives is an always-selected idle port 0 of a column bank, which changes no port.

The second whole run, on the same layout with the latch and crossings listed and
``--record`` given, ended::

   PASS  drc          3 of 3 items passed, 1362 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS praxidike_smg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` was then run once from a clean clone of commit 9841c95, with the
sign-off at 8 cores. It rebuilt every stage from the RTL and reproduced the layout: the
same 39,710 cells, the same slack at every mode and corner and the same utilization.
The sign-off ended ``SIGNOFF PASS praxidike_smg: 29 passed``, with the record check
passing all 17 figures against runs/signoff.csv, and every own check passed (scan shift
through all eight chains, the four-state reset check on RTL and netlist, utilization
50.77%, no banned cell, the floorplan and scan check, the clock report and the kit
update's check). The run took 26 minutes.
