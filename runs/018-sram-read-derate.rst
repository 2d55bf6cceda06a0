The 32x512 SRAMs' late derate from the read arc, tried and withdrawn
====================================================================

The derates of run 015 were read from the wrong row of the SRAM simulations. The read
testbench measures two arcs: the read (clock fall to each ``dout`` bit that rises) and
the precharge (next clock rise to ``dout`` falling). The ratios had been taken from the
precharge. The Liberty view gives both of its ``dout`` arcs from the falling edge, and
the read is the one that bounds the half-cycle capture. Its ratios:

================================== ============ ============ ============ =========
Macro, read at ss over tt          run 015       read arc     derate        now
                                   (precharge)                (x 1.05)
================================== ============ ============ ============ =========
sky130_sram_1kbyte_1rw1r_32x256_8  1.81          1.42 - 1.47  1.54          1.91 kept
sky130_sram_2kbyte_1rw1r_32x512_8  1.28 - 1.40   1.42 - 1.51  1.59          1.59
================================== ============ ============ ============ =========

At ff the 32x256 read gives 0.77 to 0.80 of typical (0.73 with the variation), inside
the early derate of 0.64, which stays. The 32x512 read at ff had not finished when the layout was built, so its early
derate stayed at 0.70. Commit e4eda87 gave the 32x512 macro a
late derate of 1.59 in the constraints of both modes, and commit f93e55f made ``make
sram-margins`` time the read paths again with the read's ss figures (3.515 and 3.270 ns)
in place of the precharge's (4.21 and 3.58 ns). The second change stays.

Layout faults and fixes
-----------------------

The netlist synthesized with the new derate led to two faults, each found before
sign-off's whole run:

- Global routing left one met2 gcell edge a track over its 0.25 reserve, at (24, 1,287)
  um between the west edge and the estimate memory, among the channel input's nets and
  a scan enable branch, with the tracks free. A region adjustment of 0.10 over that
  strip alone gave 66 overflowing edges along the die's edge, and was dropped. Met2 at 0.20 everywhere (commit
  b7e4e3b) routed with no overflow.
- Sign-off's electrical check failed on one net: a ``buf_4`` driving a 450 um met4 run
  up the channel between two upper column banks to a ``buf_2`` before an address pin of
  ``u_colbank[4]``, 0.508 ns of slew where design repair had allowed 0.45 ns with its
  10% margin. Design repair then kept 20% (commit
  1f899a1). That adds about 2,200
  buffers (42,766 cells against 40,529), and sign-off's slack and electrical checks
  then passed on both versions.

Results
-------

Sign-off's figure checks ran with ``--record`` on the layout of commit ead9b72, both
configurations in their own output folders (slack, electrical, placement, routing,
power, IR, size, constraints, clocks, corners, parasitics, macros, grid and antennas,
and the ECO's frozen check). All passed. The goals check failed only because the bench,
which measures two of its figures, was left out, since the RTL did not change. DRC, LVS,
equivalence, the bench, gate-level simulation, coverage and mutants were not run here;
the release run ran them.

=============================== ============ ============ ============ ============
Figure                          Frozen 016   Frozen 018   ECO 016      ECO 018
=============================== ============ ============ ============ ============
setup, func ss_100C_1v60, ns    +0.183       +0.154       +0.200       +0.104
hold, ff_n40C_1v95, both modes  +0.100       +0.079       +0.095       +0.085
hold, ss_100C_1v60, ns          +0.292       +0.293       +0.270       +0.308
power, workload run, mW         73.24        74.83        74.32        75.88
placed cells                    40,529       42,766       40,911       42,910
changed, sign-off's count                                 1.90%        0.66%
=============================== ============ ============ ============ ============

The extra buffers cost 1.6 mW of power and 29 ps of setup in the frozen version, and
left the ECO more room: it changed 0.56% of the cells by the own count (144 added, 92
resized, 3 moved). The least hold at ff is a scan path in the band accumulator in both
versions.

Least hold slack at ff_n40C_1v95 in shift, by class of path (own extraction)::

   class                  frozen 018  ECO 018
   within core_clk            0.101    0.110
   within ring_clk            0.192    0.193
   ring_clk to core_clk       0.309    0.303
   core_clk to ring_clk       0.137    0.158
   into SRAM pins             0.106    0.113
   scan paths                 0.097    0.103

The ring tree's chain took 11 buffers (1.68 to 3.45 ns against the core tree's 3.54 ns
at the slow corner). The repairs put in 610 hold buffers (113 after the tree, 497 after
global routing); 128 lie on paths from the ring to the core in shift, and 101 on no
path that func times.

With the read's ss figures in place of the view's, the least read path keeps 0.84 ns
from a column bank (3.43 ns simulated with variation against 0.72 ns timed) and 1.46 ns
from the estimate memory (3.69 against 0.63 ns), an estimate without the macros' wires.

Release run and withdrawal
--------------------------

The release run of commit 09b1b11 (run 019), from a clean checkout with an empty build
folder, rebuilt the frozen layout byte for byte as here, and the own utilization check
failed on both versions::

   FAIL  utilization 51.25% is outside 48.0 +- 3.0%
   FAIL  utilization 51.26% is outside 48.0 +- 3.0%

The 2,200 buffers of the 20% slew margin took the final utilization from 50.91% to
51.25%, over the 51% that the own check allows since the outline was fixed. The
constraints, the flow settings, the ECO's exception list and runs/signoff.csv went back
to those of commit 1ba46f3, whose release run (017) stands as release 1.2. The 32x512
macro's late derate stays at 1.48, 7% short of the read's ratio, and is listed as open
in the README. A next attempt should keep the 10% slew margin and size up the drivers
of the long channel nets before the SRAM pins, as the ECO does after its first route.

