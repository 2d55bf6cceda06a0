Six-lane floorplan
==================

With ``LANES`` at 6 the block has nine macros, and the seven-macro floorplan no longer
held them. Three column banks in a row with a band memory at its end are 2,435 um wide
with their channels, which fits the 2,595 um core of a 4:3 outline at 48%. The turned
estimate memory moved from the row to the west end of the lane strip, between the two
bank rows. Its 683.1 um height and two 60 um channels set the distance between the
rows, so the bottom row's top edge sits 1.3 um above the 6.9 um grid rather than the
0.8 um that routed best before. This is not yet proved by routing.

The first placement at six lanes ended with placed WNS +0.549 ns. The worst paths lie
inside the lanes and the convolver (depth 16 to 18), not across the floorplan:

::

   0.549  18  u_lane[4].u_mac.product_ir[0] -> accumulator_imag[13]
   0.619  16  u_conv.p0_reach[9] -> u_conv.p1_imag[43]
   0.724  10  band_tready -> u_bfp.band_tdata[10]

The equivalence proof of the placed netlist gave no answer in 41 minutes. The stager
selected its bank data with a three-bit index over six banks, and the two entries past
the last bank read as unknown, which the proof had to rule out. The select now gives
zero past the last bank (commit eb3f37d), and the proof passes in 11 s. After that
change the placed WNS is +0.566 ns (run 002 in runs.rst).

============================== ============ ============
Figure                         4 lanes      6 lanes
============================== ============ ============
synthesized cells              25,613       30,972
placed cells                   30,310       36,232
core                           4.11 mm2     5.03 mm2
utilization at the floorplan   48.07%       48.08%
utilization after placement    50.21%       50.08%
placed WNS                     +0.119 ns    +0.566 ns
============================== ============ ============

A trial global route of the placed design left 2 gcell edges over capacity in the lane
cluster (107% at the worst), at 14.5% total usage. The placer put the input stage east
of the estimate memory rather than at the west pins, and the ring node in the lane strip
rather than at the south edge. Neither was forced with a region.
