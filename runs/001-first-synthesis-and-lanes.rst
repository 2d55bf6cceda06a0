First synthesis and the lane count
==================================

The first synthesis of the full RTL, at four lanes, counted 25,613 cells (commit
f80857b, flow at 751a1a7). The planned size is 38,000, and the lanes were expected to
hold 20,000 of it. They came to 9,033, about 2,260 a lane, so the block was a third
under its plan.

=================== ========= ========= =========
Unit                4 lanes   6 lanes   planned
=================== ========= ========= =========
u_input             225       226
u_seq               1,022     1,082
u_conv              3,979     4,031     4,000
u_stager            2,871     3,039     3,500
u_lane (all)        9,033     13,590    20,000
u_band              2,452     2,653     2,500
u_bfp               1,287     1,304     2,000
u_regs              2,361     2,373
u_ring              528       530
memory wrappers     755       986
rest                1,096     1,224
total               25,613    31,042    38,000
=================== ========= ========= =========

The specification sets ``LANES`` within 4 to 6 to come nearest to 38,000 cells. Six
lanes give 31,042, the nearest, so the top's default is now 6. The column banks follow,
and the floorplan was redone for nine macros. The slot at K = 16 then takes 8 x 1,650
lane cycles a carrier instead of 8 x 2,200.

The placed run at four lanes reached WNS +0.119 ns and TNS 0 at ss_100C_1v60 in func,
with scan flops, clock gates, 5% OCV and 0.4 ns setup uncertainty, at 50.2% placed
utilization. Its worst paths ran from the convolver's code registers into its first
adder stage (depth 16 to 20). No cell of the families that the late kit update bans was
used (count 0), because synthesis and repair both bar them.
