Run 029: layout of the mended sequencer, signed off with open rows
==================================================================

The sequencer abandoned a carrier at a window's close from the state registered up to
the last edge, so two events of the closing cycle itself were missed. A carrier whose
first block completed in the strobe cycle entered the carrier list after its window
had closed, and the lanes waited for blocks that never came. A waiting carrier whose
first antenna started in the lanes in the closing cycle had no started count yet, so
no abandon reached the band accumulator, and its partials of the new sequence blocked
every later carrier. Either way the block sent no band beat again until a core reset.
Commit fffbe33 counts both events. A carrier whose first block completes in the
closing cycle is dropped without an abandon, because the count left in its entry
belongs to an earlier carrier, and a first antenna that starts in the closing cycle
counts as lane work whose abandon carries the new sequence.

The bench runs abandon_first (10 cases) and abandon_waiting (98 cases) fail on the
sequencer before the mend and pass after it::

   before: BENCH FAIL chan_tready low at a block boundary with no block of the carrier in process waiting (no carrier in process) (core cycle 28423)
   before: BENCH FAIL estimator blocked: 223 beats not taken after 60000 cycles (chan_tready low) (core cycle 86440)
   after:  BENCH PASS, both runs, and every other line of tb/runs.txt

With the pacing checks of a scratch copy of the bench turned off, abandon_first fails
before the mend on the missing band beats too. A scratch copy that passes a lane count
to the design failed both runs at four lanes before the mend and passed them after it.
The project's bench cannot set the lane count, so that run is not repeatable from the
tree.

The layout
----------

``make signoff THREADS=4 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` ran from a clean
checkout of commit 7832422 with an empty build folder, beside the locked limits. Of the
inputs only the RTL changed (the constraints only in their comments), and the layout is
the flow's own, with no ECO or metal change of its own. The ECO configuration's frozen
exceptions were written again for it by ``make eco-except`` (137 cells, commit 7812e26).
Both versions end SIGNOFF OPEN, since every item that fails stands in signoff/pending,
one row an item::

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 4 pins over; worst u_colbank[1].u_mem.u_port0_gate.u_cell/CLK 0.6504 ns (at most 0.5)
         fail slew/shift/ss_100C_1v60: 4 pins over (the same pins)
   OPEN  clocks       12 of 16 items passed
         fail port_skew/func/ss_100C_1v60/core_clk: 1.5262 ns (at most 0.5), u_colbank[4].u_mem.port0_read_data[4]$_DFF_P_/CLK at 5.415, mean 3.889
         fail port_skew/func/tt_025C_1v80/core_clk: 0.83601 ns (at most 0.5)
         fail port_skew/func/ff_n40C_1v95/core_clk: 0.53959 ns (at most 0.5)
         fail port_skew/shift/ss_100C_1v60/core_clk: 1.5262 ns (at most 1.5)
   SIGNOFF OPEN praxidike_smg (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

   SIGNOFF OPEN praxidike_smg_eco (not signed off): 28 passed; open: clocks, electrical; not applicable: rebuilt, levels, faults, record
         (the same port-skew items, 1.533 / 0.842 / 0.543 / 1.533 ns; slew 0.8014 ns on two pins)

The record check is not applicable in a recording run. ``--record`` wrote
runs/signoff.csv (commit 2c9b187).

============================== ===================== =====================
Figure (sign-off)              Frozen                ECO
============================== ===================== =====================
setup at ss, func              +0.227 ns (+0.297)    +0.164 ns (+0.189)
hold at ff, func and shift     +0.057 ns (+0.082)    +0.095 ns (+0.095)
power, workload run            74.44 mW (75.32)      75.61 mW (76.50)
placed cells                   41,217 (41,210)       41,690 (41,647)
synthesized cells              30,715 (31,124)       the same
utilization, own               50.96% (50.99%)       51.01% (51.04%)
changed cells                                        2.17% own, 2.40% sign-off's
port skew, core_clk at ss      1.526 ns (1.638)      1.533 ns (1.423)
clock-pin slew at tt           113 ps (103)          119 ps (109)
mutants, coverage              29 of 30, 20 of 20;   the same bench
                               99.2% lines, 97.8%
                               branches
============================== ===================== =====================

The figures in brackets are run 028's, the layout before the mend. Synthesis gives 409
cells fewer. The least hold is now a path into an SRAM address pin of the third column
bank, which sign-off times with the 0.44 ns of SRAM hold uncertainty.

Causes of the open rows
-----------------------

- Port skew. Scan chain 3 starts on u_colbank[4].u_mem.port0_read_data[4], a read
  capture register of the fifth column bank's port 0, so ``scan_in[3]`` makes it a port
  register. Its clock is delayed on purpose for the macro's read at ss, 1.53 ns past
  the port registers' mean at ss. It fails in func at every corner, and in shift at ss,
  where the limit is 1.5 ns. Run 028 had two such chain starts.
- Slew. The last capture delay buffer, a clkbuf_1 beside the tree's leaf, drives the
  wire to its capture gate: 0.650 ns at the second column bank's port 0 and 0.586 ns at
  the third column bank's port 1 in the frozen version, and 0.801 ns at the first of
  them after the ECO.

Own checks
----------

``make own-checks`` stopped after the failing SRAM margin check in this run, because
its other checks were prerequisites of the same target, so the hold classes, the ring
report, scan shift, the four-state check, utilization, banned cells and open outputs
of the frozen version did not run. Commit 2bff738 runs them in a make -k call of their
own, and ``make own-checks`` ran on the same build at that commit. The ECO version's
checks ran in the run itself.

- SRAM margins fail on both versions (listed miss). The read at ss misses on 10 of 15
  ports by up to 0.630 ns (second column bank, port 0), and on all 15 by up to 2.187 ns
  after the ECO. The captures keep 0.279 ns past the precharge at ff (0.304 ns after
  the ECO) and miss it at ss by up to 0.698 ns (0.589 ns). Hold into the SRAM inputs
  keeps 0.673 ns at ss and 0.034 ns at ff in the frozen version, 6 ps under the 0.04 ns
  that the check holds for the macros' wires (second column bank, port 1, address bit
  4), and 0.972 and 0.116 ns after the ECO.
- The ECO version fills 51.01% of the core, over the 48 +- 3% band (listed miss). The
  frozen version fills 50.96%.
- Passed: floorplan and scan (chains of 1,200 and 1,201 flip-flops), clock report,
  hold classes (between the domains in shift at ff 0.132 ns core to ring and 0.246 ns
  ring to core, frozen; 0.194 and 0.256 ns after the ECO), ring report, scan shift,
  four-state reset in the RTL and the netlist, banned cells, open outputs, the ECO's
  targets (509 added, 344 resized, 36 removed and 5 moved of 41,217 frozen cells), its
  frozen exceptions, and both netlist proofs.

Run 030
-------

``make signoff THREADS=4 SIGNOFF_CORES=6`` ran again from a clean checkout of commit
6fdbf1c, with the recorded figures and the pending rows' figures committed and every
own check of the frozen version running. The frozen and ECO DEF files and netlists are
byte for byte those of run 029 (the GDS files differ in their header's date), and
every figure above repeats::

   PASS  record       17 of 17 items passed
   SIGNOFF OPEN praxidike_smg (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN praxidike_smg_eco (not signed off): 29 passed; open: clocks, electrical; not applicable: rebuilt, levels, faults

The own checks fail as listed above (SRAM margins of both versions, the ECO version's
utilization), and every other own check of both versions passed.

Not done
--------

No release run: with port skew and slew open, ``--release`` cannot pass, so release 1.3
stays the release and ``make handoff eco-handoff`` did not run. The port skew and slew
of the delayed captures were not worked on here.
