Run 026: the SRAM macros with their layout's wires, and the SRAM margins on the ECO version
===========================================================================================

No layout run. On 2026-12-26 both SRAM macro types were extracted from the kit's GDS
with their wire capacitance (spice/extract_macros.py, ``make sram-extract``), compared
with the kit's transistor netlists, and simulated with the read and register clock
testbenches of spice/sram_corners.py. ``make sram-margins`` and the new
``make eco-sram-margins`` then ran in both modes on the layouts of runs 021 (frozen)
and 022 (ECO), first with the figures of release 1.3 and then with those of the
extraction.

Extraction
----------

Magic flattens each macro and extracts it with the kit's sky130A rules. Netgen matches
both extractions to the kit's netlists uniquely. Their only property errors are the
merged widths of the always-off tap-under-poly devices on the port 1 bit lines, which
the layout shares between mirrored rows (132 in the 32x256 macro, 260 in the 32x512)::

   32x256  Number of devices: 92694   |Number of devices: 92694
           Number of nets: 20911      |Number of nets: 20911
           Final result: Circuits match uniquely.
   32x512  Number of devices: 176498  |Number of devices: 176498
           Number of nets: 38115      |Number of nets: 38115
           Final result: Circuits match uniquely.

=============================== ================= =================
Extraction                      32x256            32x512
=============================== ================= =================
transistors                     127,368           244,134
capacitors to vssd1 and vccd1   43,719            78,261
coupling capacitors             329,193           624,676
nodes                           20,912            38,116
extraction, LVS (min)           14, 7             41, 23
largest lumped R x C, clock     87 ps (365 ohm)   91 ps (374 ohm)
largest lumped R x C, word line 9 ps              31 ps
largest lumped R x C, bit line  10 ps             10 ps
=============================== ================= =================

The resistance is not in the netlists: Magic's extresist resolved 148 of the 32x256
macro's 20,944 nets in 31 minutes. The lumped products bound what it would add. With
the kit update's capacitance (met1 and met2 +15%, met3 and met4 +10%, 198 rules of a
copy of the extraction rules) the 32x256 macro's capacitance grows by 6% in all. A
second extraction of each macro from the committed scripts gave the same element
counts, the same lumped figures and an identical LVS netlist.
``--self-test`` rejected a truncated LVS report, a truncated result file and a layout
netlist without one transistor.

Reads with the wires
--------------------

The read testbench of the table, on the extraction, in ns (spice/sram_corners.rst)::

   32x256 macro                     tt without  tt with   ss without  ss with
   port 0, clock fall to dout rise  1.78-1.93   4.31-5.04 2.52-2.84   6.75-7.92
   port 1, clock fall to dout rise  2.24-2.24   4.51-4.64 3.19-3.27   7.28-7.67
   port 0, next rise to dout fall   1.98        3.31      3.58        3.46
   port 1, next rise to dout fall   1.91        2.54      3.45        3.28

The wires double the read: the kit's netlist gives its transistors no junction area
and its nets no wire, so the bit lines carried almost no capacitance. At ss every bit
that reads 1 has not risen 0.2 ns before the next rising edge, so at 76.8 MHz the macro
does not deliver its data within the half cycle that the block allows. For the same
reason the precharge figures at ss with wires, which start at an edge before the bits
rose, do not compare with those without. With the kit
update's capacitance the 32x256 macro's read at ss reaches 8.718 ns.

Register clocks
---------------

Clock pin to the input registers' clock net, both ports idle, in ns::

   macro    corner  port  without  with    difference
   32x256   ff      0     0.241    0.291   +0.050
   32x256   ff      1     0.207    0.252   +0.044
   32x256   ss      0     0.425    0.546   +0.121
   32x256   ss      1     0.374    0.487   +0.113
   32x512   ff      0     0.242    0.297   +0.055
   32x512   ff      1     0.211    0.254   +0.043
   32x512   ss      0     0.433    0.558   +0.125
   32x512   ss      1     0.379    0.493   +0.114

The wires delay the registers' clock, and so add the difference to their hold need at
the pins.

SRAM margins
------------

``make sram-margins`` and ``make eco-sram-margins`` now run func and shift at both
corners, and the ECO version's runs on its own database with the patched kit's Liberty
and its extraction under the patched rules. With the figures of release 1.3 every
margin of both versions was positive (least in func: read at ss 1.615 ns frozen and
1.663 ns ECO, hold past the precharge 0.660 and 0.576 ns, hold into the SRAM inputs
0.071 and 0.154 ns at ff). Shift gives the same hold margins and reads about 18 ns
longer, since its period is 50 ns.

With the extraction's figures (the Makefile's SRAM_SS_READ, ECO_SRAM_SS_READ and hold
needs), in ns::

   check                              frozen, 3.27 read  frozen, wires  ECO, wires
   read at ss, column bank (32x256)   +1.615             -3.266         -4.057
   read at ss, u_band_q (32x512)      +1.868             -3.388         -4.017
   hold into the SRAM inputs, ss      +0.831 (0.02)      +0.831 (0.24)  +1.106 (0.24)
   hold into the SRAM inputs, ff      +0.071             +0.071 (0.04)  +0.154 (0.04)
   hold past the precharge, ff        +0.660             +0.660         +0.576

The figures in parentheses are the hold that the check must keep. The 32x512 read is an
estimate: its runs on the extraction would have taken about five hours, so its read
without wires is scaled by the 32x256 macro's ratio at ss. Both read margins are
negative in both versions, and the check fails.

No fix in this run
------------------

The read data is valid from the macro's falling edge plus the read until its next
rising edge plus the precharge. An earlier SRAM clock or a later capture clock moves
the capture within that window at both corners at once, and clock paths are 2.4 to 2.7
times slower at ss than at ff (the SRAM pins' advance is 0.998 ns at ss and 0.412 ns at
ff, run 021's clock report). The 3.3 ns missing at ss would take 1.2 to 1.4 ns at ff,
where the capture holds past the precharge without wires by 0.660 ns. The wires slow
the precharge as well (1.3 to 1.7 times at tt), which may leave the room, but the
runs at ff on the extraction were stopped. No change was laid out on a figure that
is not known. The next step is the 32x256 macro's read at ff on the extraction, about
3.3 hours alone, and then an earlier SRAM clock if the window exists, or else reads
over more than one cycle on ports that are not accessed in the next cycle.

Not run or left open
--------------------

- The reads on the extraction at ff, both macros, and at every corner of the 32x512
  macro, with and without the kit update: stopped when their pace showed they would
  take 3.2 to 15 hours (the table gives each one's reason). The precharge at ff with
  wires is therefore not known, and the check keeps the figures without wires, which
  are the faster ones at tt.
- The 32x512 macro's register clocks at tt on the extraction: stopped to write the
  table. No check uses tt.
- The first reads at ss on the extraction ended before the last cycle's bits rose. The
  table takes a second pair of runs (frozen and kit update, 32x256), whose testbench
  runs half a period longer at ss.
- The register capture on the extraction: not run, since the register nodes of the flat
  extraction are not mapped to the testbench. The register clock runs stand in for it.
- The resistance of the long nets, beyond the lumped bound.
- Release 1.4: not made, since the SRAM margin check fails on both versions.
