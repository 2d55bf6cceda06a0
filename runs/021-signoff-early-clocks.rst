Sign-off of the layout with early SRAM clocks, and the ECO's slew on them
=========================================================================

Run 021
-------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 968b9f3: the layout of run 020's
variant N (the SRAM inputs' hold uncertainty, the 32x512 read derate of 1.59, the early
SRAM clocks and the slew repair after routing), the ECO on it, the whole sign-off of both
versions, every own check and the netlist proofs. The frozen version passed and wrote its
figures into runs/signoff.csv::

   PASS  electrical   19 of 19 items passed, 540 s
   PASS  slack        45 of 45 items passed, 543 s
   PASS  drc          3 of 3 items passed, 2437 s
   PASS  lvs          11 of 11 items passed, 1572 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS praxidike_smg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.201 ns (func, ss), hold +0.084 ns (ff, both modes), 75.16 mW,
port skew 0.194 ns, clock-pin slew 106 ps at tt, 40,704 placed cells, 50.92% utilized.
Every own check of the frozen version passed, and the final netlist was proved equal to
the placed one.

The ECO's sign-off failed its electrical check::

   FAIL  electrical   17 of 19 items passed, 605 s
         fail slew/func/ss_100C_1v60: 14 pins over; worst u_band_q_u_read_clock_gate_u_cell_early182187/A 0.5479 ns (at most 0.5), ...

The kit update raises wire capacitance on met1 to met4, and the first 500 um of the
early clock branches, driven by a clkbuf_4, went over the limit. Design repair, in the
flow and in the ECO, leaves clock nets alone. That sign-off was stopped; the frozen
sign-off ran to its end.

Run 022: the ECO's fix
----------------------

Three ECO scripts were tried, each with ``make eco`` and the ECO's own counts:

- The ECO's routed check, which already sizes up the driver of each SRAM input over
  80% of the limit after routing, also sized the branches' buffers. They were sized,
  but the second routing round that this starts checks antennas on global routes with
  283 nets unwired, and its repair added 1,168 diodes: 4.35% changed, 51.02%. Dropped.
- The same without design repair in that round where no net breaks the limit: the
  same 4.35%, since the diodes come from the round itself. Dropped.
- Before the ECO's first repair, each branch's clkbuf_4 becomes a clkbuf_8 (18 cells).
  Sign-off's figure checks then failed electrical on 12 pins, at worst 0.551 ns on the
  first-level net of the core tree, from which nine branches start, whose larger
  inputs and the update's wire capacitance were too much for its clkinv_8.
- The last, kept (commit 7a9c310): the 18 buffers and the drivers of the upper nets
  they start from (two cells, clkinv_8 to clkinv_16). 689 changed cells, 1.69% by the
  own count (389 added, 296 resized, 4 moved), 50.97%, every own check of the ECO
  passed, and the ECO netlist was proved equal to the frozen one with the scan ports
  free.

Sign-off's figure checks then ran on the ECO with ``--record`` (slack, electrical,
placement, routing, power, IR, size, constraints, exceptions, clocks, corners,
parasitics, macros, grid, antennas and the frozen table), all passing, and the bench,
frozen table and goals in a second run, also with ``--record``, for the changed share
(1.94%). That run's goals check failed only on ``power_mw``, which it did not measure;
the first run measured 76.46 mW against the goal of at most 82 mW.
DRC, LVS, equivalence, gate-level simulation, coverage and mutants of the ECO were left
to the release run.

=============================== ============ ============ ============ ============
Figure                          Frozen 016   Frozen 021   ECO 016      ECO 022
=============================== ============ ============ ============ ============
setup, func ss_100C_1v60, ns    +0.183       +0.201       +0.200       +0.204
hold, ff_n40C_1v95, both modes  +0.100       +0.084       +0.095       +0.097
hold, ss_100C_1v60, ns          +0.292       +0.110       +0.270       +0.154
power, workload run, mW         73.24        75.16        74.32        76.46
placed cells                    40,529       40,704       40,911       41,093
changed, sign-off's count                                 1.90%        1.94%
=============================== ============ ============ ============ ============

runs/signoff.csv holds the frozen figures of a recording run of sign-off's figure checks
on the same layout (the first recording's rows were overwritten in the working copy
before they were committed), with the same values as run 021's, and the ECO's figures
of run 022.

Least hold at ff in shift by class of path, own extraction::

   class                  frozen 021  ECO 022
   within core_clk            0.111    0.108
   core_clk to ring_clk       0.075    0.182
   ring_clk to core_clk       0.309    0.348
   into SRAM pins             0.071    0.154
   scan paths                 0.113    0.108
