Antenna cure without load gates, and the frozen sign-off
========================================================

The router's antenna cure of run 003 left three ``sky130_fd_sc_hd__buf_1`` cells with
an open output in the frozen netlist (``antload8``, ``antload19``, ``antload54``). The
router's log named them as gate load put in place of many diodes::

   [INFO ANT-9403] In place of many diodes: 0 repeaters, 3 gates with an open output.

The detailed router now cures antenna violations with metal bridges alone, and what the
bridges leave is repaired with diodes alone before a new route (tools/README.rst names
the options). The flow's own post-route repair, which calls the same cure, is off. The
synthesized netlist, the placement, the clock trees and the global route are those of
run 003, since no input of those stages changed. Detailed routing then cured the
antenna violations of 620 nets with 712 bridges, and no diode was needed::

   [INFO GRT-0302] Inserted 694 jumpers for 620 nets.
   [INFO ANT-9401] Inserted 17 jumpers over 37 nets, which are routed again, and 0 diodes.
   [INFO FLW-0773] antenna violations after routing cured with 0 rounds of diodes

The new open-output check finds no logic cell whose outputs are all open, where it found
the three above in run 003's netlist. The 77 diodes and 56 repeaters of the global-route
repair are unchanged.

========================================= ====================== ======================
Figure                                    Run 003                Run 007
========================================= ====================== ======================
cells (no taps, fill, decap)              39,710                 39,663
gates with an open output                 3                      0
global route overflow                     0                      0
router violations, DRC markers            0, 0                   0, 0
setup, func ss (sign-off)                 +0.283 ns              +0.283 ns
hold, shift ff (sign-off)                 +0.048 ns              +0.048 ns
========================================= ====================== ======================

The whole sign-off of the frozen configuration on this layout, with ``--record``
given (build/signoff/praxidike_smg), ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  crossings    7 of 7 items passed, 113 s
   PASS  placement    4 of 4 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  antenna      1 of 1 items passed, 244 s
   PASS  bench        16 of 16 items passed, 259 s
   PASS  parasitics   3 of 3 items passed, 316 s
   PASS  electrical   19 of 19 items passed, 317 s
   PASS  corners      12 of 12 items passed, 318 s
   PASS  slack        45 of 45 items passed, 320 s
   PASS  grid         7 of 7 items passed, 348 s
   PASS  exceptions   3 of 3 items passed, 548 s
   PASS  clocks       16 of 16 items passed, 549 s
   PASS  sdc          23 of 23 items passed, 550 s
   PASS  constrained  19 of 19 items passed, 550 s
   PASS  power        4 of 4 items passed, 599 s
   PASS  macros       11 of 11 items passed, 812 s
   PASS  rtl          7 of 7 items passed, 934 s
   PASS  ir           2 of 2 items passed, 955 s
   PASS  lvs          11 of 11 items passed, 1018 s
   PASS  routing      6 of 6 items passed, 1037 s
   PASS  gatesim      24 of 24 items passed, 1078 s
   PASS  mutants      2 of 2 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 1680 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS praxidike_smg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure lies within 1% of run 004's, since only the detailed routes of the
antenna nets changed. The record check wrote the new figures to runs/signoff.csv.

What limits the clock
---------------------

The three worst setup paths in func at ss_100C_1v60 and the three worst hold paths in
each mode at ff_n40C_1v95 come from sign-off's reports of this run, summed by
``scripts/path_summary.py``. The report gives output pins only, so each cell's delay
holds the wire ahead of it. Buffers are the repair and slew buffers on long nets. Times
are in ns, with the launch clock's insertion delay under clock.

=========== ======= ===== ===== ===== ====== ====== ===============================================
Check       Slack   Clock Clk-Q SRAM  Adder  Buffer Other logic, and the path
=========== ======= ===== ===== ===== ====== ====== ===============================================
setup       +0.283  4.007 0.805 0     1.708  1.417  7.441, lane 3's read pointer fanning out
func ss                                             through the band accumulator's operand select to
                                                    ``u_band.a_op[51]``
setup       +0.330  3.862 0.828 0     8.461  0      2.378, convolver adder tree from
func ss                                             ``u_conv.p0_reach[6]`` to ``u_conv.p1_imag[28]``
setup       +0.337  4.048 0.724 0     7.198  0.370  3.316, lane 4's accumulator from
func ss                                             ``first_5`` to ``accumulator_real[31]``
hold        +0.061  1.275 0.216 0     0      0      0, scan neighbours in ``u_colbank[4]``'s write
func ff                                             data register, ``write_data_q[2]`` to ``[4]``
hold        +0.094  1.225 0.235 0     0      0.072  0, ``u_band.b_op[40]`` to
func ff                                             ``u_lane[4].u_mac.entry_0[45]``
hold        +0.098  1.294 0.202 0     0      0      0, ``u_colbank[5]``'s port 0 address register
func ff                                             to ``u_colbank[2]``'s read data, a scan hop
hold        +0.048  1.263 0.219 0     0      0      0, ``u_regs.xfer_ack`` into the ring's
shift ff                                            acknowledge synchronizer, clocks in phase
hold        +0.061  1.275 0.216 0     0      0      0, the first func path above
shift ff
hold        +0.094  1.225 0.235 0     0      0.072  0, the second func path above
shift ff
=========== ======= ===== ===== ===== ====== ====== ===============================================

The setup margin is set by logic depth: adders take 7 to 8.5 ns of the two datapath
paths, and the control path spends 7.4 ns in the operand multiplexers of the band
accumulator. The hold margin is set by direct register-to-register hops, scan shifts
among them, where the capture clock arrives up to 0.1 ns after the launch clock. None of
these nine paths touches an SRAM, so none rests on the SRAMs' typical-only views. The
flow's timer, run on sign-off's extraction of this run with the same derates, gives the
worst path out of an SRAM's read port 3.78 ns of setup slack at ss (into
``u_colbank[0].u_mem.port1_read_data[9]``), and the worst hold into an SRAM pin 0.10 ns
at ff (``u_colbank[1]``'s ``addr1[5]`` to ``[7]``). Both rest on the typical views with
their 10% derate, and the SRAM hold margin is the one to watch if fast-corner views
become available.

The workload's power is 101.96 mW, of which the clock network takes 10.43 mW (10.2%)
and the SRAMs 66.62 mW, from sign-off's power check on the bench's workload run.

