ECO of the power recovery layout
================================

``make eco`` repaired the layout of run 011 for the kit's late update, with the ECO
script of commit 2279aca, and the ECO configuration's whole sign-off ran with
``--record``. The repair's first two attempts on this layout failed sign-off's
electrical check, each on one or two nets that the reroute had lengthened, and the
third passed:

============================================= ============== ==================================
ECO repair                                    Changed cells  Electrical check
============================================= ============== ==================================
slew margin 10%, capacitance margin 5%        1.52%          SRAM output ``dout0[9]`` of
(release 1.0's)                                              ``u_colbank[4]`` 28.85 fF over
                                                             27.56 fF
capacitance margin 15%                        1.53%          the ``buf_1`` put on that net at a
                                                             0.553 ns slew over 0.5 ns
slew margin 20%, capacitance 15%              7.16%          not run: over the 5% limit
capacitance 15%, no ``buf_1``                 1.53%          ``u_colbank[4]`` write enable at
                                                             0.592 ns, an address pin at 0.502
the same, then extraction of the routes and   1.66%          passed
a second repair of what still breaks a limit
============================================= ============== ==================================

The estimates of rerouted nets ran up to a quarter under their extraction with the
patched rules, mostly on the nets in the channels beside the SRAM pins, where the new
routes detour. The last repair extracts the routed result at the slow corner; three
nets still broke the slew limit there, and the second round repaired and rerouted them.

The verdict, with every other check passing (build/signoff/praxidike_smg_eco/report.json)::

   PASS  electrical   19 of 19 items passed, 313 s
   PASS  slack        45 of 45 items passed, 316 s
   PASS  frozen       6 of 6 items passed, 367 s
   PASS  power        4 of 4 items passed, 614 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS praxidike_smg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Changes against the frozen layout (build/eco/reports/changes.txt)::

   frozen standard cells (taps and fillers aside): 40145
   added    431
   resized  236
   removed  0
   moved    0
   rewired  1359
   resized cells that legalization moved: 66
   changed share (added, resized, removed, moved): 1.66%

That is 667 changed cells of 40,145, each counted once (1.66%). Sign-off's
``eco_changed_cells_pct`` counts the 66 resized cells that legalization moved as both
resized and moved, 1.83%. No banned cell is left, no macro or pin moved, and the ECO
netlist is proved equal to the frozen final netlist with the scan ports free. The own
checks of the ECO version passed (utilization 50.91%).

Power by group on the workload run, against the ECO of release 1.0 (run 008), from
``make power-table`` on both runs' sign-off folders::

   =============== ========= ======== ======
   group           before mW after mW change
   =============== ========= ======== ======
   macro constant  36.00     36.00    +0.00
   SRAM clock pins 30.62     8.28     -22.34
   flip-flops      13.80     10.41    -3.39
   clock network   10.88     8.43     -2.45
   logic           11.86     11.43    -0.43
   total           103.16    74.56    -28.60
   =============== ========= ======== ======

The gates and registers are those of the frozen layout, 8,385 register clock pins and
all 18 SRAM clock pins behind a gate, so the ECO draws 1.11 mW more than run 011 only
through its added buffers and the higher wire capacitance.

================================ ================ ================
Figure                           Run 008          Run 012
================================ ================ ================
power, workload                  103.16 mW        74.56 mW
setup, func ss                   +0.197 ns        +0.205 ns
hold, func ff                    +0.099 ns        +0.094 ns
hold, shift ff                   +0.065 ns        +0.009 ns
port skew                        0.234 ns         0.215 ns
cells placed and routed          40,055           40,576
================================ ================ ================

The least hold margin is 0.009 ns from the ring's held write data ``u_ring.xfer_wdata[27]`` into ``u_regs.g_scram[0].value[27]``, a path between the clock domains in shift, where the
flow repairs no hold (run 011). The ECO's higher wire capacitance took it from 0.030 ns
to +0.009 ns.
