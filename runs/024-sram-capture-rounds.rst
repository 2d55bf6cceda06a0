Run 024: SRAM input registers at the corners, further rounds
============================================================

No layout run. ``make sram-spice`` (spice/sram_corners.py) ran the register capture
of both SRAM macros on 2026-12-26 from commit 1a61e59, with two simulator processes of
two threads each beside each other for each macro, and wrote spice/sram_corners.rst
from the finished runs. ``make sram-margins`` then ran on the routed layout of run 021
(the layout of release 1.3, unchanged) with the new hold bar at ss.

What changed in the runs
------------------------

- The 32x256 macro's capture took two more rounds at tt and ss and one more at ff
  (the third round at ff had finished before, past the old three-hour cap). Its
  earlier rounds were reused, their decks unchanged.
- The 32x512 macro's capture, not run before, started each bracket 0.2 ns either
  side of the 32x256 macro's figures at the same corner, and also tested port 0's
  data (din, 32 registers) and mask (wmask, 4) registers, which hang on the address
  registers' clock net. Round 1 took 111 min at tt, 109 at ss and 148 at ff; round 2
  took 131 min at tt and 126 at ss. Round 2 at ff had not finished when the table
  was written and counts as not run, so the ff checks keep round 1's bracket.

Figures
-------

Least hold, in ns, each with the bisection's step (spice/sram_corners.rst). The
value is the least passing offset, an upper end of the need::

   macro   check             tt              ss              ff
   32x256  address, port 0   0.243 (0 ps)    0.337 (1 ps)    0.196 (0 ps)
   32x256  address, port 1   0.196 (0 ps)    0.273 (0 ps)    0.158 (0 ps)
   32x256  csb, port 0       0.240 (2 ps)    0.336 (3 ps)    0.193 (8 ps)
   32x256  csb, port 1       0.201 (5 ps)    0.272 (1 ps)    0.161 (8 ps)
   32x512  address, port 0   0.252 (4 ps)    0.350 (4 ps)    0.230 (40 ps)
   32x512  address, port 1   0.200 (4 ps)    0.282 (4 ps)    0.190 (40 ps)
   32x512  csb, port 0       0.260 (40 ps)   0.350 (40 ps)   0.257 (133 ps)
   32x512  csb, port 1       0.220 (40 ps)   0.310 (40 ps)   0.257 (133 ps)
   32x512  din               0.251 (0 ps)    0.351 (0 ps)    0.208 (12 ps)
   32x512  wmask             0.260 (16 ps)   0.350 (16 ps)   0.230 (80 ps)

The port 0 chip select of the 32x256 macro at ss, left between 0.333 and 1.000 ns
after three rounds, needs 0.336 ns: round 4 passed at 0.556 ns, and round 5, whose
points followed the address bracket of 0.334 to 0.337 ns, failed at 0.334 and passed
at 0.336. The 32x512 macro's registers need up to 0.02 ns more than the 32x256's at tt
and ss, and up to 0.06 ns more at ff, where its single round's steps are wide.

Setup stays negative at every register (the registers take a level that arrives
after the edge): at most -0.053 ns at the 32x512 chip select at ff, whose step is
133 ps.

Consequences
------------

- The constraints' 0.44 ns of hold uncertainty at the SRAM clock pins was set from the
  largest need then known at tt and ff, 0.333 ns. The largest now is 0.260 ns, at
  tt, so the 0.44 ns, less the view's -0.056 ns and the 0.05 ns that other registers
  keep, covers it with 0.074 ns to spare. The constraints are unchanged.
- At ss the largest need is 0.351 ns, so ``make sram-margins`` now holds 0.02 ns of
  hold slack at the SRAM inputs at ss (0.351 + 0.056 + 0.05 - 0.44, rounded up) in
  place of 0.67 ns. On the layout of run 021 it reads, unchanged::

     hold into SRAM inputs             0.831  u_colbank[0].u_mem.port0_write_data_q[18]$_DFF_P_/Q -> u_colbank[0].u_mem.u_macro/din0[18]   (ss)
     hold into SRAM inputs             0.071  u_colbank[0].u_mem.port0_write_data_q[18]$_DFF_P_/Q -> u_colbank[0].u_mem.u_macro/din0[18]   (ff)

  The least path at both corners ends on a data pin, so the 32x512 macro's data
  registers, now simulated, are the ones whose need matters most.
- The layout, the constraints and release 1.3 stand as they are.

Not run or left open
--------------------

- Round 2 of the 32x512 capture at ff (see above), and any data or mask run
  of the 32x256 macro.
- The macros' wires: the netlists have none, so a laid-out macro's registers may
  need more or less hold than these.
- The spice self-test (``python3 spice/sram_corners.py --self-test``) failed before
  this run on its own good deck, which held the deliberately failing measurement as
  well; it now runs the two decks apart, and rejects the bad one.
