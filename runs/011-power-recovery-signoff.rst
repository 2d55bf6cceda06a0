Power recovery, frozen sign-off
===============================

The layout of commit 2580710 carries the clock gating of the plan's section Power:
each SRAM port behind a gate enabled by its registered chip select, the macros' port 0
registers, the band accumulator's later stages, block registers and carrier table, the
lanes' slot data and the rounding registers behind gates of their own, and trees built
from the clock cells alone. ``make signoff SIGNOFF_ARGS=--record`` built it from the RTL
and ran the whole sign-off of the frozen configuration, with every own check. The
verdict::

   PASS  electrical   19 of 19 items passed, 403 s
   PASS  slack        45 of 45 items passed, 409 s
   PASS  power        4 of 4 items passed, 509 s
   PASS  clocks       16 of 16 items passed, 584 s
   PASS  drc          3 of 3 items passed, 1580 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS praxidike_smg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too (build/signoff/praxidike_smg/report.json). The record
check is N/A because this run wrote the record. The own checks passed: floorplan and
scan, scan shift (eight chains of 1,200 and 1,201 flip-flops), four-state reset,
utilization 50.87%, 0 banned cells, 0 gates with an open output, the clock report, the
SRAM margins and the ring report, with the final netlist proved equal to the placed
one.

Power
-----

The tables are written by ``make power-table POWER_BEFORE=...`` from this run's folder
and run 007's (release 1.0). By group, on the workload run:

::

   =============== ========= ======== ======
   group           before mW after mW change
   =============== ========= ======== ======
   macro constant  36.00     36.00    +0.00
   SRAM clock pins 30.62     8.28     -22.34
   flip-flops      13.76     10.36    -3.40
   clock network   10.43     8.05     -2.38
   logic           11.15     10.75    -0.40
   total           101.96    73.45    -28.51
   =============== ========= ======== ======

Each SRAM port is now clocked in exactly the cycles in which it is accessed, so the
saving that the plan estimated (22.51 mW) is what was found (22.34 mW). By unit, with
the flip-flops clocked in fewer than 99% of the cycles:

::

   ============= ========== ================= ============ =====
   unit          flip-flops clocked below 99% mean clocked mW
   ============= ========== ================= ============ =====
   scan_lockup_0 1          0                 100.0%       0.00
   u_band        820        695               25.4%        0.81
   u_band_i      85         73                32.2%        0.11
   u_band_q      85         73                32.2%        0.11
   u_bfp         397        325               18.6%        0.27
   u_chest       77         65                16.2%        0.04
   u_colbank[*]  606        528               31.8%        0.81
   u_conv        1094       994               25.6%        1.13
   u_input       52         0                 100.0%       0.19
   u_lane[*]     2568       2400              44.1%        5.23
   u_regs        1792       1744              2.7%         0.16
   u_ring        175        0                 100.0%       0.10
   u_rst_core    2          0                 100.0%       0.01
   u_rst_ring    2          0                 100.0%       0.00
   u_seq         279        0                 100.0%       1.02
   u_stager      1567       1488              5.4%         0.38
   all           9602       8385                           10.36
   ============= ========== ================= ============ =====

Behind a gate now stand 8,385 of the 9,424 core-clock register clock pins (89.0%,
74.7% in release 1.0) and all 18 SRAM clock pins (none in release 1.0), by the clock
report's trace. The 1,039 flip-flops still clocked in every cycle draw 3.76 mW: the
sequencer (1.02 mW), the input stage, the band's stage A and flags, the lanes' valid,
first and last flags and the macros' selects and read addresses. The three instances
of a chip draw 220.3 mW, against 305.9 mW in release 1.0.

Clock tree
----------

The clock report traces each tree from its port (``make clock-report``). Release 1.0
is run 007's layout, traced with the same script; shift gives the same figures as func.

=============================== ================== ==================
core_clk tree                   Run 007            Run 011
=============================== ================== ==================
sinks (register and SRAM pins)  9,424 and 18       9,424 and 18
clock gates                     127                171
sinks behind a gate             74.7%, no SRAM     89.0%, all 18 SRAM
                                pin                pins
buffers and inverters           845 and 709        621 and 532
levels from the port            12 to 15 (mean     8 to 11 (mean
                                13.65)             9.51)
insertion delay, ss             3.644, 3.863,      3.488, 3.758,
(min, mean, max)                4.026 ns           4.066 ns
insertion delay, ff             1.302, 1.389,      1.251, 1.372,
(min, mean, max)                1.444 ns           1.454 ns
skew over all sinks, ss and ff  0.382, 0.142 ns    0.579, 0.203 ns
wire, capacitance at ss         197 mm, 73.0 pF    209 mm, 75.2 pF
clock network power (sign-off)  10.43 mW           8.05 mW
=============================== ================== ==================

The ring tree keeps its delay chain ahead of the root: 12 cells in run 007, 11 now,
since the core tree is shallower and the chain now stops before the ring side passes the
core side. Its registers arrive 0.06 ns before the core's mean at ss.

The tree spreads its sinks wider than before (0.579 ns at ss, from the gated branches'
balancing with clock cells only), while sign-off's port skew is 0.256 ns against
0.5 ns, its skew figure 0.426 ns and its clock-pin slew at the typical corner 108 ps
against 150 ps.

SRAM port clocks
----------------

``make sram-margins`` on this layout, func mode, with the flow's extraction; the SRAM
views are typical only, so these are estimates::

   SRAM margins in ns, derates included: func mode, ss_100C_1v60, 18 port clock gates
   setup out of SRAM outputs         3.932  u_colbank[2].u_mem.u_macro/dout0[11] -> u_colbank[2].u_mem.port0_read_data[11]$_DFF_P_/D
   setup into port gate enables      9.213  u_colbank[0].u_mem.port1_select_n$_DFF_PP1_/Q -> u_colbank[0].u_mem.u_port1_clock_gate.u_cell/GATE
   SRAM margins in ns, derates included: func mode, ff_n40C_1v95, 18 port clock gates
   hold into SRAM inputs             0.093  u_colbank[2].u_mem.port1_address_q[7]$_DFF_P_/Q -> u_colbank[2].u_mem.u_macro/addr1[7]
   hold into port gate enables       0.390  u_colbank[5].u_mem.port1_select_n$_DFF_PP1_/Q -> u_colbank[5].u_mem.u_port1_clock_gate.u_cell/GATE

The SRAM clock pins' mean arrival lies 0.05 ns after the registers' mean at ss and on it
at ff, so the hold into a macro pin from a free-clock register is as in release 1.0
(0.10 ns then, 0.093 ns now).

Timing
------

================================ ================ ================
Sign-off figure                  Run 007          Run 011
================================ ================ ================
setup, func ss                   +0.283 ns        +0.260 ns
setup, shift ss                  +6.187 ns        +4.671 ns
hold, func ff                    +0.062 ns        +0.084 ns
hold, shift ff                   +0.048 ns        +0.030 ns
port skew                        0.178 ns         0.256 ns
cells placed and routed          39,663           40,145
utilization, final               50.77%           50.87%
wire                             2.40 m           2.44 m
================================ ================ ================

The worst setup paths are the lane accumulators' adders, as before. The least hold
margin is a path between the clock domains in shift at ff, where the tester drives both
clocks in phase: sign-off gives 0.030 ns from the ring's held write data
``u_ring.xfer_wdata[27]`` into the code register ``u_regs.g_scram[0].value[27]``. The
flow repairs no hold between the two clocks, which are asynchronous in func, so only
the ring tree's delay chain sets these margins. In run 010 the chain ended after the
core tree's mean and the core's acknowledge into the ring's synchronizer was the worst
path (0.012 ns); the chain now ends before it, which turned the least margin to the
ring-to-core paths. Timing shift as a second scene in the flow's hold repair would
close both directions; it is not done.

What failed on the way
----------------------

Between run 010 and this run four layouts were built and judged at the flow's own
checks or by a whole sign-off, each fault with its fix in one commit:

- Gating the lanes' slot data and the band's block registers let the placer's register
  spreading run, and global routing overflowed 430 edges: placement now skips it.
- A moved gate's enable net reached a 4 ns slew: the tree step repairs design rules
  before timing.
- With the tree built from every library buffer, the final utilization was 51.06%
  (51.10% after the ECO), over the 48% +- 3 target, and 14 buffers drove nothing. The
  global-route stage's own repair had sized up 2,905 cells with no setup violation: it
  now repairs failing paths only (50.87%), and a sweep removes open-output buffers.
  The antenna repair on global routes had added three load gates with open outputs: it
  now uses diodes alone.
- The tree from every library buffer gave 74.96 mW on the workload; the clock cells'
  tree gives 73.45 mW.

Not run here: the hand-off views, which the release run builds. The ECO of this layout
is run 012.
