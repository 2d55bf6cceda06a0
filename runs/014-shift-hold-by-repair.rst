Hold in scan shift set by the repairs
=====================================

In shift the tester clocks both domains in phase, so sign-off times hold on every path
between them. In runs 011 and 012 these were the least hold margins of the block, at
ff_n40C_1v95 in shift: 0.030 ns frozen and 0.009 ns after the ECO, both on paths between
the ring's held write data or the core's acknowledge and the other domain. The flow's
and the ECO's repairs read only the flow's constraints, in which hold between the
clocks is false, so only the ring tree's delay chain set those margins, and the ECO's
wire capacitance took most of what was left.

Change
------

The repairs after the clock tree and after global routing (``flow/shift_mode.tcl``,
sourced by ``flow/cts_repair.tcl`` and ``flow/route_repair.tcl``) and the ECO's repair
(``eco/eco.tcl``) now read the shift constraints as a second mode, with a scene at each
corner beside the two of the flow's constraints. The ECO gives each scene its corner's
extraction. The shift constraints are read after the mode has its scenes, because their
port delays count from the mean clock arrival; read before, they had no reference pin and
would have put input hold at 0.2 ns against a 1.5 ns clock. The first layout of this
change read the flow's constraints again without propagated clocks in the global-route
repair, which then repaired nothing (ideal clocks, 0.166 ns of hold at ff): it lost 320
hold buffers and left 0.062 ns at the SRAM pins. The mode is now always read with
propagated clocks.

The ring delay chain stays. The ring tree is about 0.6 ns shallower than the core tree,
and padding the held write bits and the acknowledge by that much would take hundreds of
buffers. With the chain the repair adds 89.

Results
-------

The layout of commit 8224807 was built by ``make final`` and ``make eco``, and sign-off
ran its slack and electrical checks on both (``signoff run --only slack,electrical``, its
own output folders). Both passed. The least hold slack at ff_n40C_1v95 by sign-off,
before (runs 011, 012) and after:

=============================== ============ ============ ============ ============
Least hold slack, ns            Frozen 011   Frozen 014   ECO 012      ECO 014
=============================== ============ ============ ============ ============
func, ff_n40C_1v95              0.084        0.092        0.094        0.100
shift, ff_n40C_1v95             0.030        0.090        0.009        0.100
setup, func ss_100C_1v60        0.260        0.261        0.205        0.206
=============================== ============ ============ ============ ============

By class of path, from ``make hold-classes`` and ``make eco-hold-classes`` (the flow's own
extraction, shift at ff_n40C_1v95; func gives the same figures where both time a class,
and no path between the domains)::

   class                  frozen 011  frozen 014  ECO 012  ECO 014
   within core_clk            0.118       0.123    0.121    0.121
   within ring_clk            0.165       0.165    0.165    0.166
   ring_clk to core_clk       0.067       0.302    0.052    0.297
   core_clk to ring_clk       0.030       0.085    0.046    0.157
   into SRAM pins             0.093       0.093    0.100    0.100
   clock gate enables         0.381       0.375    0.390    0.381
   scan paths                 0.099       0.099    0.104    0.107
   from input ports           0.197       0.189    0.192    0.183
   to output ports            0.153       0.162    0.214    0.171

The own extraction and sign-off's differ by up to 40 ps on the paths between the
domains, in both directions. In run 011 sign-off read 0.030 ns on the held write data
into the code registers and 0.061 ns on the acknowledge into the ring's synchronizer,
where the own extraction reads 0.067 and 0.030 ns, and after the ECO (run 012) 0.009 and
0.081 ns. Now sign-off's least shift path is that acknowledge (``u_regs.xfer_ack`` to
``u_ring.u_ack_sync.sync_first``), 0.090 ns frozen and 0.161 ns after the ECO, and no
write-data path is among its least. Its least func path is an SRAM address pin (0.092 ns
frozen, 0.100 ns after the ECO). The reset pins are timed for removal in
func only: in shift the resets come from the ports, whose hold is false.

The frozen layout has 484 hold buffers (416 in run 011) and 40,245 cells (40,145). In
shift at ff, 88 hold buffers lie on ring-to-core paths and one on a core-to-ring path,
and 57 of them lie on no path that func times. Run 011 had none on either. The ECO
changed 1.69% of the cells (438 added, 242 resized), against 1.66% in run 012.

Not run here: the rest of sign-off. The SRAM derates changed after this run, and the
whole sign-off of both versions ran on the layout that followed.
