Run 025: SRAM data and mask registers of the 32x256 macro, second 32x512 round at ff
===================================================================================

No layout run. On 2026-12-26 spice/sram_corners.py ran two sets of transistor-level
register capture beside each other:

- the 32x512 macro's capture at ff, round 2, with the script of commit 8b9dbd9
  (``--macros sky130_sram_2kbyte_1rw1r_32x512_8 --checks capture``; its tt and ss
  rounds 1 and 2 and its ff round 1 were reused, and round 3 at tt and ss was left out
  by the five-hour cap);
- the new check ``data`` of commit 5b48f44 on the 32x256 macro (``--macros
  sky130_sram_1kbyte_1rw1r_32x256_8 --checks data --rounds 3 --max-hours 3.5``), three
  processes of two threads each.

spice/sram_corners.rst was then written by ``--finished-only`` from the finished runs,
with the script of commit 5b48f44, and ``make sram-margins`` ran on the routed layout of
run 021 (the layout of release 1.3, unchanged).

What changed in the runs
------------------------

- The 32x256 macro's data (din, 32 registers) and mask (wmask, 4) registers had not
  been simulated. The check ``data`` gives them capture runs of their own, in folders
  of their own, with the testbench of the 32x512 macro's capture: address, select, data
  and mask pins move together, and every bracket starts 0.2 ns either side of the
  seeds. The 32x256 macro's five finished capture rounds are unchanged: the table
  written by the new script with ``--finished-only`` before any data run matched the
  committed one in every figure. A first version of the change named the round folders
  after the wrong variable; that comparison showed it (round 2 and later no longer
  matched), and it was fixed before any run.
- Data rounds took 55, 53 and 38 minutes at tt, 53, 53 and 39 at ss, and 71 and 78 at
  ff, where the third round was left out by the 3.5-hour cap.
- The 32x512 capture round 2 at ff took 177 minutes (round 1: 148).

Figures
-------

Least hold, in ns, each with the bisection's step (spice/sram_corners.rst). The
value is the least passing offset, an upper end of the need::

   macro   check             tt              ss              ff
   32x256  din (data runs)   0.244 (0 ps)    0.339 (0 ps)    0.196 (0 ps)
   32x256  wmask (data runs) 0.247 (3 ps)    0.337 (3 ps)    0.198 (16 ps)
   32x256  address, port 0   0.243 (0 ps)    0.337 (1 ps)    0.196 (0 ps)   (run 024)
   32x512  address, port 0   0.252 (4 ps)    0.350 (4 ps)    0.202 (4 ps)
   32x512  address, port 1   0.200 (4 ps)    0.282 (4 ps)    0.162 (4 ps)
   32x512  csb, port 0       0.260 (40 ps)   0.350 (40 ps)   0.190 (67 ps)
   32x512  csb, port 1       0.220 (40 ps)   0.310 (40 ps)   0.190 (40 ps)
   32x512  din               0.251 (0 ps)    0.351 (0 ps)    0.201 (0 ps)
   32x512  wmask             0.260 (16 ps)   0.350 (16 ps)   0.214 (16 ps)

The 32x256 macro's data and mask registers need at most 4 ps more than its port 0
address registers, at every corner. At ff the 32x512 macro's second round lowered
every hold figure: the largest is now 0.214 ns (mask) where round 1 left 0.257 ns
(chip select, step 133 ps). The tt and ss figures of the 32x512 macro are those of run
024. Setup stays negative at every register.

Consequences
------------

- The largest need at tt and ff stays 0.260 ns (32x512 chip select and mask at tt), so
  the constraints' 0.44 ns of hold uncertainty at the SRAM clock pins still covers it
  with 0.074 ns to spare. At ss the largest stays 0.351 ns (32x512 data), so the own
  check's 0.02 ns at ss stands. The constraints and the Makefile are unchanged.
- ``make sram-margins`` on the layout of run 021 reads, unchanged::

     hold into SRAM inputs             0.831  u_colbank[0].u_mem.port0_write_data_q[18]$_DFF_P_/Q -> u_colbank[0].u_mem.u_macro/din0[18]   (ss)
     hold into SRAM inputs             0.071  u_colbank[0].u_mem.port0_write_data_q[18]$_DFF_P_/Q -> u_colbank[0].u_mem.u_macro/din0[18]   (ff)

  This path ends on a column bank's data pin, a 32x256 data register, now simulated.
  Taken against that register's simulated need at ff (0.196 ns) in place of the view's
  -0.056 ns and the 0.44 ns of uncertainty, it keeps 0.071 + 0.384 - 0.196 = 0.259 ns.
- The layout, the constraints and release 1.3 stand as they are.

Not run or left open
--------------------

- The third data round of the 32x256 macro at ff (cap); its figures there are within
  16 ps.
- The data runs also bisect the 32x256 macro's address and select registers from
  seeded brackets; the table keeps those of its own five capture rounds, and the data
  runs' address and select figures are not reported.
- The macros' wires: the netlists have none, so a laid-out macro's registers may need
  more or less hold than these.
