Run 027: the SRAM read's window at ss, and three attempts to meet it
====================================================================

Run 026 left the half-cycle SRAM reads at ss short by up to 3.27 ns (frozen) and
4.06 ns (ECO) with the macros' wires. On 2026-12-26 the 32x256 macro's read at ff was
simulated on its extraction, the SRAM margin check was made to time every read port
with that port's figures and to check the hold past the precharge at ss as well, and
the layout was rebuilt three ways. Each rebuild ran the flow from the floorplan (a few
minutes), ``make sram-margins`` and, for the kept layout, the ECO, ``make
eco-sram-margins`` and sign-off's figure checks with ``--record``.

The read's window
-----------------

A read capture register can take ``dout`` from the macro's falling edge plus the read
until the macro's next rising edge plus the precharge. At ss, with the wires and the 5%
of variation, that window runs from 1.80 to 3.29 ns after the macro's next rising edge
on the 32x256 macro's port 0 and from 1.54 to 3.12 ns on port 1. The capture register's
setup (0.1 to 0.3 ns), the 0.4 ns of setup uncertainty, its hold and the variation of
the clock paths between macro and register must fit in that. The sum of the read margin
and the hold past the precharge at ss, which clocking does not change but for that
variation, is the room left. It is negative on 12 of the 15 read ports of the kept
layout (below), so those ports cannot meet both sides at ss whatever the clocking.
After the ECO the window is narrower (read 8.718 ns, precharge from 3.586 ns on port 0)
and no port keeps room.

At ff the precharge with the wires, simulated for this run on the 32x256 extraction
with a testbench that stops a third of a period after the last edge but one, comes
1.661 ns (port 1) and 2.082 ns (port 0) after the next rising edge, against 1.293 and
1.347 ns without the wires. That bounds how late the capture may be at ff.

Attempts
--------

1. SRAM clock from the clock root. ``SRAM_CLOCK_TOP_LEVELS = 0`` and an advance of
   3.0 ns let every SRAM port gate take its branch from the clock port's net. The read
   margins at ss rose by 0.57 to 1.73 ns and the holds past the precharge at ff fell by
   0.24 to 0.60 ns (per port, with run 026's figures, the precharge at ff without wires),
   so with the fast corner's margin of 0.66 ns this could not close 3.3 ns. Global
   routing overflowed 2 edges where the 18 branches crossed the channels between the
   lower banks, so the layout stopped at detailed routing. Kept in part: the gates take
   the tree's third level, which gains most there, and share branches within 500 um.

2. Capture clocks delayed to the middle of the window (flow/sram_clock.tcl). clkbuf_1
   cells in series ahead of each capture gate until the read margin and the hold past
   the precharge at ss balance, keeping 0.3 ns past the precharge at ff and 0.15 ns on
   the captures' own paths, and carried on to the band's write stage where its adder
   runs short. The first layouts of this kind took 2,739 hold buffers for the shift
   paths into the delayed registers and ended at 51.18% of the core, so the capture
   registers of a port now follow one another in their scan chain: 1,246 hold
   buffers (697 in run 021). Single global-route edges went one track over near
   (1,065, 600) and (1,585, 1,010) um, their tracks free, and met1 and met2 keep 0.20
   and 0.15 of their capacity. This layout is kept.

3. The ECO's repair. The ECO repeats the step with the update's figures. It first takes
   capture buffers out where the hold past the precharge at ff falls under 0.3 ns (29
   of them, on the column banks' port 0, whose precharge at ff with the update's
   capacitance is 1.667 ns), then balances again and adds 10.

Per-port margins of the kept layout, at ss (read, hold past the precharge, their sum)
and at ff (hold past the precharge), in ns, from ``make sram-margins`` and ``make
eco-sram-margins``:

================== ======= ======== ====== ====== ======= ======== ====== ======
Port               read ss pre ss   sum    pre ff ECO     ECO      ECO    ECO
                                                  read ss pre ss   sum    pre ff
================== ======= ======== ====== ====== ======= ======== ====== ======
band_i port 1      -0.530  -0.226   -0.756 0.844  -0.800  -0.635   -1.435 0.792
band_q port 1      -0.335  -0.395   -0.730 0.769  -0.767  -0.659   -1.426 0.766
chest port 1       -0.407  -0.239   -0.646 0.864  -0.761  -0.580   -1.341 0.835
colbank[0] port 0  -0.214  -0.264   -0.478 0.669  -1.163  -0.019   -1.182 0.332
colbank[0] port 1  -0.317  -0.121   -0.438 0.390  -0.605  -0.506   -1.111 0.369
colbank[1] port 0  -0.604  -0.277   -0.881 0.670  -1.579  -0.050   -1.629 0.322
colbank[1] port 1  +0.179  +0.165   +0.344 0.457  -0.248  -0.037   -0.285 0.493
colbank[2] port 0  -0.157  -0.152   -0.309 0.720  -1.283  +0.032   -1.251 0.351
colbank[2] port 1  +0.059  -0.110   -0.051 0.382  -0.436  -0.261   -0.697 0.443
colbank[3] port 0  -0.188  -0.088   -0.276 0.712  -0.963  -0.024   -0.987 0.314
colbank[3] port 1  -0.280  -0.062   -0.342 0.395  -0.824  -0.169   -0.993 0.468
colbank[4] port 0  -0.041  -0.055   -0.096 0.722  -0.813  +0.002   -0.811 0.319
colbank[4] port 1  +0.130  -0.120   +0.010 0.365  -0.419  -0.209   -0.628 0.446
colbank[5] port 0  -0.036  -0.185   -0.221 0.682  -0.913  -0.033   -0.946 0.313
colbank[5] port 1  -0.191  +0.234   +0.043 0.523  -0.793  +0.212   -0.581 0.598
================== ======= ======== ====== ====== ======= ======== ====== ======

Before and after
----------------

=================================== ====================== ======================
Figure                              Run 021 and 022         Run 027
                                    (release 1.3 layouts)
=================================== ====================== ======================
least read margin at ss, frozen     -3.266 ns               -0.604 ns
least read margin at ss, ECO        -4.057 ns               -1.579 ns
least hold past precharge at ss     not checked             -0.395 ns, ECO -0.659
least hold past precharge at ff     +0.660 ns (no wires)    +0.365 ns, ECO +0.313
hold into the SRAM pins, ss and ff  +0.831 and +0.071 ns    +0.791 and +0.063 ns
setup, sign-off, frozen and ECO     +0.201 and +0.204 ns    +0.297 and +0.189 ns
hold, sign-off, frozen and ECO      +0.084 and +0.097 ns    +0.082 and +0.095 ns
power, frozen and ECO               75.16 and 76.46 mW      75.32 and 76.50 mW
cells, frozen and ECO               40,704 and 41,093       41,210 and 41,647
utilization, frozen and ECO final   50.92% and 50.97%       50.99% and 51.04%
ECO changed share (own count)       1.69%                   1.85%
=================================== ====================== ======================

The first two rows of run 021 and 022 are run 026's checks on those layouts. Sign-off's
figures are those of ``signoff run --record --only
placement,routing,power,slack,constrained,exceptions,record`` on both versions.

What stays open
---------------

- The read at ss misses on 14 of the 15 ports of the frozen version and on all 15 after
  the ECO, by up to 0.604 and 1.579 ns. It is a listed miss: clocking cannot meet it, and
  a read that does not end after the next edge needs a faster macro, a lower clock, or
  reads over two cycles, which the slot's throughput leaves no room for on the band and
  lane ports.
- The ECO version ends at 51.04% of the core, 0.04 points over ``make utilization``'s
  band of 48 +- 3%.
- The step balances on the placement's parasitics. Routed, the margins differ from its
  estimates by up to 0.3 ns, and no routed trim stage was written.
- The 32x512 macro's figures are estimates from its runs without wires and the 32x256
  macro's ratios; its runs on the extraction (about 5 h each) and a read followed by a
  write were not simulated.
- The per-port figures of attempt 1 came from the check's two margins run port by port
  by hand on that routed database, before ``make sram-margins`` printed every port.
