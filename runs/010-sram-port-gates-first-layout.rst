SRAM port gates, first layout
=============================

The RTL of commit 45b13cf clocks each SRAM port through a clock gate enabled by the
port's registered chip select, loads the macros' write registers behind the write
enable, and gates the band accumulator's later stages and the rounding registers. It
was taken through the flow of commit d433523 and the whole sign-off of the frozen
configuration. The power goal was met at the first try, and three other checks failed.

================================ ================= ====================
Figure                           Run 007           Run 010
================================ ================= ====================
power, workload                  101.96 mW         76.26 mW
SRAM clock pins                  30.62 mW          8.28 mW
flip-flops                       13.76 mW          11.36 mW
clock network                    10.43 mW          9.76 mW
logic                            11.15 mW          10.87 mW
setup at ss, func                +0.283 ns         +0.233 ns
hold, worst                      +0.048 ns         +0.012 ns (shift, ff)
core insertion delay at ss       3.64 to 4.03 ns   4.36 to 4.68 ns
core tree levels                 12 to 15          15 to 20
================================ ================= ====================

The sign-off's failures::

   FAIL  electrical   17 of 19 items passed, 278 s
         fail slew/func/ss_100C_1v60: 119 pins over; worst u_colbank[4].u_mem.u_port0_input_gate.u_cell/SCE 0.6253 ns (at most 0.5), u_colbank[4].u_mem.port0_select_n$_DFF_PP1_/SCE 0.6213 ns (at most 0.5)
   FAIL  goals        4 of 5 items passed, 0 s
         fail pending/power_mw: nothing fails under the pending row praxidike_smg*:goals:power_mw: remove the row
   FAIL  record       15 of 17 items passed, 0 s
         fail power_mw: 76.264, recorded as 101.96 (within 2.04)
         fail wire_length_um: 2.4898e+06, recorded as 2.4007e+06 (within 4.8e+04)

The scan enable tree is built on the global placement, and the clock gates are moved
onto their loads only before the clock tree. The new gates moved furthest: the write
gate of the upper middle bank went about 800 um from the leaf that served it, and that
leaf's net spanned 168 by 715 um with 40 loads. Each moved gate now takes its scan
enable from the nearest leaf (commit cb55228). The pending row and the record fail
only because the figures moved as intended; the row was removed and the record was
written again with the passing run.

The same fix, on the next layouts, exposed three more faults, each met at the flow's
own checks before any sign-off run:

- One met1 gcell edge east of the upper middle bank, and later one met3 edge at the
  mouth of the channel between the first two lower banks, went one track over the
  reserve, with the tracks free. The gated clock nets, which keep to met3 and met4,
  now reach the macros' corners. met1 keeps 0.35 and met3 no reserve (commits cb55228
  and a1011af).
- With the lanes' slot data and the band's block registers gated as well, the placer's
  register spreading moved 8,868 registers at an early timing pass and left 30% more
  wire (2.71 m of HPWL against 2.08 m). Global routing then overflowed 430 edges after
  1,621 repair buffers and 1,174 hold buffers. Placement now skips the register
  spreading, and the HPWL fell to 1.81 m.
- The moved estimate-memory write gate left its enable net at 0.13 pF behind an
  ``o21ai_1``, with a 4 ns slew and -1.43 ns of setup after the tree. The tree step now
  runs the design repair before its timing repair.

The worst hold of this run, +0.012 ns, was the core's acknowledge ``u_regs.xfer_ack``
into the ring's synchronizer in shift at ff. The ring tree's delay chain had ended
0.05 ns after the core tree's mean arrival, and the flow repairs no hold between the
domains, since they are asynchronous in func. The chain now stops before the ring side
passes the core side (commit a1011af).

Not run: the ECO on this layout, the own checks and the hand-off views.
