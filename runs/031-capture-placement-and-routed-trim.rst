Runs 031 and 032: read captures at the macros and balanced on the routed wires
==============================================================================

Run 029 laid out the mended sequencer afresh and fell behind run 028 on the SRAM
margins: hold into the SRAM inputs at ff dropped from 0.063 to 0.034 ns, under the
0.04 ns that ``make sram-margins`` holds, and the read and precharge margins of the read
captures fell on both versions. Run 030 repeated it byte for byte, and its frozen SRAM
margin check failed on hold at ff::

   func_ff_n40C_1v95: hold into SRAM inputs   0.034  u_colbank[1].u_mem.port1_address_q[4]$_DFF_P_/Q -> u_colbank[1].u_mem.u_macro/addr1[4]
   func_ff_n40C_1v95: SRAM FAIL negative margin: hold into SRAM inputs (under 0.04 ns)

Causes
------

- The clock tree stage balanced each read capture on the placement's parasitics, and
  nothing after it held the routed layout to the balance. Routed, the captures of run
  029 sat up to 0.3 ns off the middle of their windows (the first column bank's port 0:
  read -0.131 ns, past the precharge -0.698 ns at ss). The hold repairs also ran on
  estimated wires, and left the SRAM address pin above 6 ps short once routed.
- The step's hold past the precharge at ss took the macro's clock edge from its
  ``dout`` arrival less the view's delay at ff, which read 0.22 ns below the own check
  on the same wires, so even a balance on routed wires came out early.
- The capture registers were not at their macros. The placer pulled them towards their
  loads, up to 1,541 um from the data pin on the fourth column bank's port 0 (57 repair
  buffers on that port's data nets). The bits of one port reached their registers up to
  1 ns apart at ss, and since one capture clock serves them all, the window lost that
  much: the read and precharge margins of a port added up to -0.83 ns at worst in run
  029 and varied with each placement.

Attempts
--------

Each attempt ran ``make final`` and ``make sram-margins`` in the working checkout (a
few minutes each), and the ECO with ``make eco-sram-margins`` where noted. The figures
are the least over the 15 read ports, in ns.

===================================================== ======= ======= ======= ========
Attempt                                               Read ss Pre ss  Pre ff  Hold ff
===================================================== ======= ======= ======= ========
run 029 (for reference)                               -0.630  -0.698  0.279   0.034
1. routed trim (capture_trim.tcl), SRAM input hold    -0.506  -0.412  0.393   0.084
   buffers, scan chains that start on no capture
   register, with the old precharge edge at ss
2. and the slow corner's own edge, and the capture    -0.085  -0.182  0.468   0.071
   registers placed at their pins (capture_place.tcl)
   ECO with 0.3 ns at ff                              -0.523  -0.476  0.293   0.136
   ECO with 0.32 ns at ff                             -0.560  -0.476  0.321   0.137
3. and the buffer at a carried gate sized for slew    -0.095  -0.173  0.459   0.077
4. and the trim in rounds, each buffer timed by its   -0.176  -0.201  0.462   0.072
   own delay (the committed flow, run 032)
   ECO                                                -0.562  -0.539  0.324   0.135
===================================================== ======= ======= ======= ========

After attempt 1 the column banks' ports still added up to -0.92 ns, and their data nets
kept the repair buffers: the trim can set each capture only where the spread of its
bits leaves room. After attempt 2 every column bank port met both the read and the hold
past the precharge at ss; only the three 32x512 ports miss, whose simulated window is
0.6 ns narrower. A sign-off run of ``--only clocks,electrical,slack`` on that layout
passed port skew on both versions, and failed slew at 0.829 ns (0.944 ns after the
ECO) on the band's write gate, whose carried delay buffer drove the wire to the gate as
a clkbuf_1. Attempt 3 sizes that buffer too, and the same run passed slew on both
versions.

In attempt 3 two column bank ports came out 3 and 7 ps past the precharge at ss. The
trim had taken buffers out and put them back on timing that does not see the nets
that lost or gained a pin, so its estimate missed the routed result by up to 0.07 ns,
and a second round on a fresh extraction repeated the same moves. Attempt 4 times each
step by the delay of the buffer ahead of the gate's own and runs the trim in rounds:
round 1 changed 18 cells and took 16 out, round 2 changed 4, round 3 changed nothing.
Two 32x512 ports then lie one buffer step from the middle in the other direction, which
the balance leaves as it is.

The layout
----------

``make signoff THREADS=4 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` ran as run 032 from a
clean checkout of commit f2d1e56 with an empty build folder, beside the locked limits,
in 35 minutes. Its final DEF and netlist are byte for byte those of attempt 4, and the
ECO's frozen exceptions (98 cells) were written for it by ``make eco-except`` before
the commit. Both versions pass sign-off::

   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS praxidike_smg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS praxidike_smg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a recording run, and ``--record`` wrote
runs/signoff.csv. ``make signoff`` still ends with an error, because the SRAM margin
checks of both versions fail (listed misses, below). Every other own check passed on
both versions: floorplan and scan (chains of 1,200 and 1,201 flip-flops), scan shift,
four-state reset in the RTL and the netlists, utilization (50.90% and 50.95%), clock
report, hold classes, ring report, banned cells, open outputs, the ECO's targets and its
frozen exceptions, and the final and ECO netlist proofs.

The frozen SRAM margin check, before (run 030) and after (run 032), at ff::

   before: hold into SRAM inputs   0.034  u_colbank[1].u_mem.port1_address_q[4]$_DFF_P_/Q -> u_colbank[1].u_mem.u_macro/addr1[4]
   before: SRAM FAIL negative margin: hold into SRAM inputs (under 0.04 ns)
   after:  hold into SRAM inputs   0.072  u_colbank[1].u_mem.port0_write_data_q[16]$_DFF_P_/Q -> u_colbank[1].u_mem.u_macro/din0[16]
   after:  (passes at ff in func and shift)

and at ss, where it still fails on the 32x512 ports alone::

   after:  SRAM FAIL negative margin: setup out, simulated read (u_band_i.u_macro port 1), setup out, simulated read (u_band_q.u_macro port 1), hold past the precharge (u_band_i.u_macro port 1), hold past the precharge (u_band_q.u_macro port 1), hold past the precharge (u_chest.u_macro port 1)

Per port, at ss (read, hold past the precharge, their sum) and at ff (hold past the
precharge), in ns, frozen version, ``make sram-margins``:

================== ====== ====== ====== ====== ====== ====== ====== ======
Port               029    029    029    029    032    032    032    032
                   read   pre ss sum    pre ff read   pre ss sum    pre ff
================== ====== ====== ====== ====== ====== ====== ====== ======
band_i port 1      -0.348 -0.381 -0.729 0.821  -0.064 -0.201 -0.265 0.866
band_q port 1      -0.222 -0.254 -0.476 0.857  -0.176 -0.077 -0.253 0.910
chest port 1       -0.278 -0.358 -0.636 0.791  +0.053 -0.187 -0.134 0.859
colbank[0] port 0  -0.131 -0.698 -0.829 0.536  +0.165 +0.099 +0.264 0.809
colbank[0] port 1  +0.081 +0.134 +0.215 0.432  +0.309 +0.194 +0.503 0.462
colbank[1] port 0  -0.630 -0.179 -0.809 0.709  +0.252 +0.004 +0.256 0.766
colbank[1] port 1  +0.237 -0.042 +0.195 0.373  +0.247 +0.266 +0.513 0.486
colbank[2] port 0  -0.101 -0.242 -0.343 0.646  +0.127 +0.143 +0.270 0.818
colbank[2] port 1  -0.266 +0.230 -0.036 0.487  +0.229 +0.275 +0.504 0.477
colbank[3] port 0  -0.129 -0.347 -0.476 0.649  +0.147 +0.194 +0.341 0.835
colbank[3] port 1  -0.001 -0.322 -0.323 0.279  +0.335 +0.122 +0.457 0.462
colbank[4] port 0  +0.162 +0.165 +0.327 0.785  +0.222 +0.041 +0.263 0.792
colbank[4] port 1  +0.024 +0.031 +0.055 0.393  +0.244 +0.274 +0.518 0.500
colbank[5] port 0  -0.088 -0.078 -0.166 0.705  +0.235 +0.030 +0.265 0.774
colbank[5] port 1  +0.112 -0.026 +0.086 0.397  +0.190 +0.273 +0.463 0.504
================== ====== ====== ====== ====== ====== ====== ====== ======

Before and after
----------------

=========================================== ============ ============ ============
Figure                                      Run 028      Run 029      Run 032
=========================================== ============ ============ ============
hold into the SRAM inputs at ff, frozen     +0.063       +0.034       +0.072
hold into the SRAM inputs at ff, ECO        +0.145       +0.116       +0.135
SRAM read at ss, frozen                     -0.604,      -0.630,      -0.176,
                                            14 of 15     10 of 15     2 of 15
                                            ports short  ports short  ports short
SRAM read at ss, ECO                        -1.579       -2.187       -0.562
past the precharge at ss, frozen            -0.395       -0.698       -0.201
past the precharge at ss, ECO               -0.659       -0.589       -0.539
past the precharge at ff, frozen            +0.365       +0.279       +0.462
past the precharge at ff, ECO               +0.313       +0.304       +0.324
port skew at ss, frozen                     1.638        1.526        0.319
port skew at ss, ECO                        1.423        1.533        0.317
clock check, ECO                            14 of 16     12 of 16     16 of 16
slew at ss, frozen                          1.137        0.650        0.441
slew at ss, ECO                             0.627        0.801        0.422
setup at ss, sign-off, frozen and ECO       +0.297,      +0.227,      +0.286,
                                            +0.189       +0.164       +0.223
hold at ff, sign-off, frozen and ECO        +0.082,      +0.057,      +0.080,
                                            +0.095       +0.095       +0.098
hold core to ring in shift at ff, own,      +0.067,      +0.132,      +0.077,
frozen and ECO                              +0.174       +0.194       +0.167
power, frozen and ECO (mW)                  75.32,       74.44,       73.83,
                                            76.50        75.61        74.97
placed cells, frozen and ECO                41,210,      41,217,      40,497,
                                            41,647       41,690       40,892
utilization, frozen and ECO (own)           50.99%,      50.96%,      50.90%,
                                            51.04%       51.01%       50.95%
ECO changed share, own and sign-off's       1.85%,       2.17%,       1.78%,
                                            2.05%        2.40%        1.98%
clock-pin slew at tt, frozen and ECO        103, 109 ps  113, 119 ps  128, 138 ps
=========================================== ============ ============ ============

Margins are in ns. Run 028's figures are those that the README gave at commit f419403
(its slew and port skew from the release attempt of run 028, the rest from run 027 on
the same layout). The hold between the clock domains in shift is the own extraction's
figure from ``make hold-classes``. Against run 029 it fell in the frozen version from
0.132 to 0.077 ns on the core's acknowledge into the ring's synchronizer, above the aim
of 0.05 ns, and rose from 0.246 to 0.372 ns from the ring to the core; against run 028
the first rose, from 0.067 ns. The clock-pin slew at tt rose from 113 to 128 ps on a
stager register, under the 150 ps limit. Neither depends on the read captures, and
neither was worked on.

What stays open
---------------

- The 32x512 ports' read at ss, a listed miss in both versions (``make sram-margins``,
  ``make eco-sram-margins``). Their simulated window is 0.6 ns narrower than the column
  banks', and the read and the hold past the precharge at ss add up to -0.27 to
  -0.13 ns over those three ports in the frozen version, so no clocking meets both.
  After the ECO every port misses the read at ss, by up to 0.562 ns, because the update
  brings the precharge at ff 0.4 ns earlier and the capture keeps 0.32 ns past it.
- The trim balances in steps of one clkbuf_1, about 0.13 ns at ss, so a port can lie
  up to half a step from the middle, and metal fill, added after it, moves the margins
  at ss by up to 0.025 ns. Two column bank ports keep only 0.004 and 0.030 ns past the
  precharge at ss.
- Not simulated, as before: the 32x512 macro's reads on its extraction, and a read
  followed by a write.
- No ECO or metal-change scripts or patches of run 029's layout existed, so none are
  kept aside. The ECO for the kit's update (eco/) serves the new layout.
