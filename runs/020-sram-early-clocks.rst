The SRAM inputs' simulated hold, paid for by early SRAM clocks
==============================================================

Release 1.2 times the SRAMs' input registers with the typical view's hold of -0.056 ns,
while their transistor-level capture needs far more (doc/plan.rst, section Sizes and
margins). This record covers the layouts that closed that gap, together with the
32x512 macro's late derate of 1.59 from its read. The last of them (N below) is the
layout of commit 6795de0, which run 021 signed off.

More rounds of the capture simulation
-------------------------------------

``make sram-spice`` ran the 32x256 macro's register capture again beside the layouts,
two threads a run, to three rounds at every corner. Hold of the address and chip
select, in ns, with the bisection's step (spice/sram_corners.rst)::

   check            port  tt (step)      ss (step)       ff (step)
   address hold     1     0.196 (3 ps)   0.273 (3 ps)    0.161 (25 ps)
   address hold     0     0.243 (3 ps)   0.336 (3 ps)    0.210 (25 ps)
   csb hold         1     0.210 (25 ps)  0.284 (25 ps)   0.333 (222 ps)
   csb hold         0     0.259 (25 ps)  1.000 (667 ps)  0.333 (222 ps)

The slow corner needs the most: 0.27 to 0.34 ns at the address registers, and the
chip select of port 0 failed at 0.333 ns and passed at 1.000 ns, so its value lies
between. The view's -0.056 ns is short by 0.22 to 0.39 ns at the addresses at every
corner. The 32x512 macro's capture (over four hours a round) was not
run; it has the same input registers.

Layouts
-------

Every layout below was built from the same synthesized netlist as release 1.2 (the
constraints' new lines change no synthesis result), with two changes to both modes'
constraints: a hold uncertainty of 0.44 ns at the SRAM clock pins in place of 0.05 ns
(the simulated hold then known, at most 0.333 ns, less the view's, plus the 0.05 ns
of the other registers), and the 32x512 macro's late derate of 1.59 (commit 06092a6). Hold slack and
hold buffers are the flow's, at its extraction; the figures after "sign-off" come from
``signoff run`` with ``--only slack,electrical,clocks,sdc,constrained,exceptions,
corners,parasitics,power``.

A. The uncertainty alone. The hold repairs put in 1,553 buffers after the tree and 685
   after global routing (610 in all for release 1.2), 10,460 um2 against 2,574 um2,
   and the final utilization came to 51.06%, over the 51% that the own check allows.
   1,500 of the buffers lie on paths into SRAM pins.

The SRAM pins' clocks arrive with the registers' (run 016: within 0.13 ns at ff), so
the hold had to come from buffers. Clocking the SRAM ports earlier gives it instead,
and gives the half-cycle read the same amount: setup into the SRAM pins keeps about
9 ns at ss, and the read capture's hold after the precharge (below) more than 1 ns.
The script flow/sram_clock.tcl, after the tree, walks up from each of the 18 SRAM port
clock gates, through the tree's buffers and pairs of inverters, and moves the gate's
clock pin to a net higher up.

B. The gate's clock pin straight on the first net of the same polarity 1.2 ns ahead at
   ss (the tree's third level). The new wires, up to 2 mm, loaded those upper nets and
   shifted the registers below them: 400 and 1,044 hold buffers, mostly between
   registers, and global routing left one gcell edge a track over. Stopped.
C. As B, through one clkbuf_8 beside the upper net's driver. 148 and 773 hold buffers,
   50.93% utilization, the SRAM clock pins 1.0 ns ahead of the registers' mean at ss
   and 0.40 ns at ff. Sign-off: setup +0.188 ns, hold +0.066 ns, 74.96 mW, and every
   check but electrical passed; 19 pins broke the 0.5 ns slew limit, at worst 0.777 ns at
   a gate's clock pin at the end of a single wire of up to 1.6 mm. The ECO on this
   layout changed 1.63% and ended at 50.98%.
D. As C, with a clkbuf_8 every 400 um on the way. The repeaters took back the advance:
   hold -0.316 ns at ff after the tree, 828 and 796 hold buffers, one gcell edge over.
E. The upper net chosen with 0.25 ns taken off for each repeater, clkbuf_16 every
   750 um. 16 gates went to the tree's first level, 737 hold buffers (15 on SRAM
   paths), 50.95%. Sign-off's electrical check failed on 18 pins: 0.606 ns at that
   first-level net's load, which the 16 new inputs overloaded, and 0.600 ns at a
   repeater 750 um from the last.
F. As E, the chains sharing one buffer on the upper net, 500 um apart: no net gave the
   advance, hold -0.266 ns after the tree, 585 and 788 buffers, one gcell edge over.
G. As E, each chain starting beside the upper net's sink nearest to the gate, 500 um
   apart, 0.15 ns a repeater: 163 and 797 hold buffers, 50.95%, and from ``make
   sram-margins``: hold into the SRAM pins +0.109 ns at ff and +0.954 ns at ss with the
   0.44 ns, the simulated read at ss keeping 1.886 ns (column bank) and 2.175 ns
   (32x512), and the capture holding 0.543 ns past the simulated precharge. Sign-off's
   electrical check failed on 11 pins: 0.561 ns at the first-level net's load (nine
   gates there) and at a repeater's input.
H. As G with a clkbuf_4 on the upper net and clkbuf_8 every 350 um: hold -0.249 ns
   after the tree, 349 and 672 buffers, one gcell edge over.
I. As H, with no net within three levels of the root: hold -0.337 ns after the tree,
   751 and 672 buffers, one gcell edge over.
J. As G, with a clkbuf_4 on the upper net (2.1 fF of input against the clkbuf_16's
   7.5 fF), clkbuf_16 repeaters every 500 um, and only the root net left alone: nine
   gates on the first level, nine on the third. 128 and 569 hold buffers, 40,704 cells,
   50.92%, no overflow. Sign-off: every figure check passed but electrical, with three
   pins of one signal net at 0.503 ns, a net that design repair on the global routes
   had taken to its 0.45 ns aim. The clock nets all kept within the limit.
K. As J, with a 20% slew margin in the repair on the global routes alone: 1,337
   buffers in that repair against 666, 51.20%. Dropped.
L. As J, sizing up one step the driver of every net that the global routes put over
   80% of the limit: 689 drivers, but the larger inputs loaded the nets before them,
   and the own extraction read 0.54 ns on two such nets. Dropped.
M. As L with three rounds of it: 2,724 drivers sized, 51.20%. Dropped.
N. As J, with the repair after detailed routing (flow/route_slew.tcl): the routed
   layout is extracted at ss with the kit's maximum rules, the driver of each signal
   net over 0.48 ns is sized up one step, only the sized cells may move in
   legalization, and their nets lose their wires and are routed again. Seven drivers,
   14 nets, no overflow and no router violation, 40,704 cells, 50.92%. Sign-off's
   figure checks (slack, electrical, clocks, sdc, constrained, exceptions, corners,
   parasitics, power) all passed: setup +0.201 ns, hold +0.084 ns, 75.16 mW. The ECO
   on it changed 1.46% and ended at 50.96%.

A to M were working states of the files that commits 06092a6 and 6795de0 hold, and
are described here only; N is those commits.

Global routing gave no overflow in C, E, G, J and N, and one edge a track over in B, D,
F, H and I, at different places each time (near (24 to 48, 1,290) um at the west edge in
A's settings, near (1,063, 600) um by the lower column banks in H). Met2 kept 0.20 from
E on, as in run 018.

Diagnosis
---------

The upper nets give 1.4 to 2.3 ns at ss, but the gates sit at the macros, up to 2.4 mm
from where those nets run. A single wire that long breaks the slew limit (C); the
repeaters that keep it within the limit cost about 0.3 ns each at ss and take back
most of the gain where they start from the net's driver (D, F, H, I); and the tree's
first level, the one net near enough to every macro, takes few more loads (E, G).
Starting each chain beside the upper net's sink nearest to the gate, through a small
buffer, keeps both the loads and the repeaters few (J). What was left, one signal net
a little over the limit after routing, is a fault of design repair's estimate, not of
the clocks, and is mended on the routed layout where the extraction shows it (N).

Figures of N by the own checks (the flow's extraction):

- SRAM clock pins 2.72 to 3.63 ns at ss, 3.08 ns on average against the registers'
  4.08 ns; 0.95 to 1.26 ns at ff against 1.50 ns.
- Hold into the SRAM pins +0.071 ns at ff and +0.831 ns at ss, with the 0.44 ns; the
  simulated read at ss keeps 1.615 ns (column bank) and 1.868 ns (32x512); the capture
  holds 0.660 ns past the simulated precharge at ff; setup into the SRAM pins keeps
  8.46 ns at ss.
- Least hold at ff in shift: 0.111 ns within core_clk, 0.183 within ring_clk, 0.309
  ring to core, 0.075 core to ring, 0.071 into SRAM pins, 0.113 on scan paths.
- 697 hold buffers in all (610 in release 1.2), 39 repeaters on the SRAM gates' clocks.

Own checks
----------

``make sram-margins`` now also checks each read capture against the precharge that the
view does not model: ``dout`` falls only after the next rising edge, so the capture
register must hold past it. At ff each capture is checked with the fastest simulated
precharge (1.293 ns for the 32x256 macro, 2.214 ns for the 32x512, each times 0.95),
from the earliest rising edge at the macro's clock pin, against the capture register's
latest clock and the timer's hold requirement, and any negative margin fails the check.
Fed a precharge of 0.3 ns for the 32x256 macro on layout C, it failed as it should::

   SRAM FAIL negative margin: hold past the precharge (sky130_sram_1kbyte_1rw1r_32x256_8)
   hold past the precharge          -0.254  u_colbank[4].u_mem.u_macro/dout1[1] -> ...

Since the constraints' 0.44 ns does not cover the port 0 chip select's hold at ss
(up to 1.0 ns), ``make sram-margins`` also fails when hold into the SRAM inputs keeps
less than 0.67 ns at ss (1.000 + 0.056 + 0.05 - 0.44). Layout N keeps 0.831 ns. With
the bar set to 0.9 ns on layout N it failed as it should::

   SRAM FAIL negative margin: hold into SRAM inputs (under 0.9 ns)
