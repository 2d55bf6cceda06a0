Whole sign-off with the SRAM corner derates
===========================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt both versions from commit 3aacf4f, ran the
whole sign-off of both, every own check and the netlist proofs, and wrote the figures of
both into runs/signoff.csv. It took 66 minutes, beside the SRAM simulations. Both
configurations passed, and every own check passed::

   PASS  slack        45 of 45 items passed, 522 s
   PASS  drc          3 of 3 items passed, 2907 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS praxidike_smg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS praxidike_smg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures
-------

Sign-off's figures against runs 011 and 012, the last recorded before the shift-mode
repair and the derates:

=============================== ============ ============ ============ ============
Figure                          Frozen 011   Frozen 016   ECO 012      ECO 016
=============================== ============ ============ ============ ============
setup, func ss_100C_1v60, ns    +0.260       +0.183       +0.205       +0.200
hold, func ff_n40C_1v95, ns     +0.084       +0.100       +0.094       +0.095
hold, shift ff_n40C_1v95, ns    +0.030       +0.100       +0.009       +0.095
hold, ss_100C_1v60, ns          not recorded +0.292       not recorded +0.270
power, workload run, mW         73.45        73.24        74.56        74.32
port skew, core_clk, ns         0.256        0.211        0.215        0.226
placed cells                    40,145       40,529       40,576       40,911
changed, sign-off's count                                 1.83%        1.90%
=============================== ============ ============ ============ ============

Sign-off's least hold path is the same in both modes at ff: a scan path between two
column banks' read registers in the frozen version (0.100 ns), and between a bank's read
and write data registers after the ECO (0.095 ns). No path between the clock domains is
among its least.

Least hold slack at ff_n40C_1v95 by class of path, from ``make hold-classes`` and
``make eco-hold-classes`` (the flow's own extraction, shift mode; func gives the same
figures for every class that it times, and times no path between the domains)::

   class                  frozen 011  frozen 016  ECO 012  ECO 016
   within core_clk            0.118       0.107    0.121    0.110
   within ring_clk            0.165       0.196    0.165    0.199
   ring_clk to core_clk       0.067       0.305    0.052    0.228
   core_clk to ring_clk       0.030       0.066    0.046    0.151
   into SRAM pins             0.093       0.107    0.100    0.108
   clock gate enables         0.381       0.326    0.390    0.343
   scan paths                 0.099       0.108    0.104    0.111
   from input ports           0.197       0.153    0.192    0.167
   to output ports            0.153       0.140    0.214    0.154

At ss_100C_1v60 every class keeps at least 0.2 ns in both versions (own extraction,
shift; the figures of runs 011 and 012 at ss were not kept)::

   class                  frozen 016  ECO 016
   within core_clk            0.513    0.520
   within ring_clk            0.778    0.785
   ring_clk to core_clk       1.122    0.898
   core_clk to ring_clk       0.408    0.660
   into SRAM pins             0.314    0.320
   scan paths                 0.215    0.270

The least at ff is the core's acknowledge into the ring's synchronizer (``u_regs.xfer_ack``
to ``u_ring.u_ack_sync.sync_first``), 0.066 ns by the own extraction, where sign-off
reads at least 0.100 ns. The repairs put in 538 hold buffers (110 after the tree, 428
after global routing); 155 of them lie on paths from the ring to the core in shift, and
128 on no path that func times. The ring tree's delay chain took 13 buffers, and ended
0.05 ns short of the core tree at the slow corner (1.48 ns to 3.57 ns against 3.62 ns).

SRAM reads at the simulated delays
----------------------------------

A review of the derates showed that they scale the typical view's read (0.34 to
0.53 ns), while the transistor-level read is 1.9 to 3.1 ns at typical, so sign-off's
3.31 ns of setup out of the SRAMs at ss rests on a read that is several times too fast.
``make sram-margins`` now also times every read path at ss_100C_1v60 with the slowest
simulated read of its macro at ss and the 5% of variation in place of the view's delay.
Run again on this layout after that change (an estimate, since the netlists have no
layout parasitics)::

   setup out, simulated read    0.601  u_chest.u_macro/dout1[4] -> u_chest.read_data[4]$_DFF_P_/D,
                                       32x512 read 4.421 ns simulated against 0.582 timed
   setup out, simulated read    0.217  u_colbank[0].u_mem.u_macro/dout1[3] -> u_colbank[0].u_mem.port1_read_data[3]$_DFF_P_/D,
                                       32x256 read 3.759 ns simulated against 0.672 timed

These figures took the precharge arc's ss delays (4.21 and 3.58 ns) for the read. With
the read's (3.515 and 3.270 ns, records 017 and 018) the same paths keep 0.54 and
1.33 ns. The script fails when a macro has no simulated figure, and was seen to fail so. The
margin is thin and would shrink with the macros' wires, so it stands among the README's
open items.

Not run here: the SRAMs' setup and hold at the corners, whose simulation had not ended
when this run was made (spice/sram_corners.rst gives its state).
