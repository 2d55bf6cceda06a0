Clock trees, routing and GDS
============================

The first pass from placement to GDS (flow at commit 4f5035a) needed four changes
before the result was clean. Each came from a report, not from a sweep.

The four-state check of the placed netlist found ``scan_out[2]``, ``[4]`` and ``[7]``
unknown after reset in functional mode. Those chains ended on data flip-flops of the
memory wrappers, which have no reset and capture SRAM outputs. The stitcher now ends
every chain on the nearest flip-flop with an asynchronous reset, never on a
synchronizer's first stage, and the check passes on the final netlist.

Repair after the first clock tree added about 9,600 buffers for one failing end point,
because it resized and rebuffered paths that already met. Repair is now held to the
failing paths (tools/README.rst).

The first global route overflowed on 379 gcell edges, where the six lanes' output
registers meet the band accumulator. A placement density of 0.50 with a lower routing
aim in the placer, and layer adjustments of 0.40, 0.30, 0.05 and 0.10 on met1 to met4,
took the overflow to zero. Detailed routing then finished with no violation.

In shift both clocks come from the tester in phase, and the ring-to-core handshake
paths missed hold by 0.64 ns at the fast corner, because the ring tree is short. Delay
buffers ahead of the ring tree's root match its insertion to the core tree's (3.71 ns
against 3.48 to 3.61 ns at placement).

============================== ================ ===================
Figure                         first route      final
============================== ================ ===================
global route overflow          379 edges        0
router violations              not reached      0
antenna violations             not reached      0 (77 diodes)
setup WNS, func ss (sign-off)  not reached      +0.283 ns
hold WNS, shift ff (sign-off)  -0.64 ns (flow)  +0.048 ns
cells (no taps, fill, decap)   36,232 placed    39,710
banned cells                   0                0
utilization                    50.1% placed     50.77%
============================== ================ ===================

Sign-off's timing groups on this database (``--only slack,electrical,clocks``):

::

   func   ss_100C_1v60  setup +0.283  hold +0.223
   func   ff_n40C_1v95  setup +4.337  hold +0.062
   shift  ff_n40C_1v95  setup +9.960  hold +0.048
   clocks: skew 0.380 ns, port skew 0.178 ns, clock-pin slew 104 ps

The core tree has 1,536 buffers in 12 to 15 levels, mostly to balance the 127 gated
branches against the free ones. Its insertion delay at ss is 3.65 to 4.03 ns, with the
SRAM clock pins at 3.69 to 3.97 ns on their own buffers in the register tree. The
ring node sits in the middle of the die, about 1 mm from its south pins, which the
80 ns ring period tolerates. The flow's own extraction reads setup 0.25 ns lower than
sign-off's, which was traced to the extractor: the flow's timer on sign-off's parasitics
gives +0.280 ns.
