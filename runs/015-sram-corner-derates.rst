SRAM corner derates and the layout faults that followed
=======================================================

Both SRAM types have a typical view only, and the constraints had timed them at the
slow and fast corners with 10% of derate on their own delays. Transistor-level reads
of both macros with the kit's netlists (spice/sram_corners.rst) gave slow-to-typical
ratios of 1.81 to 1.82 for the 32x256 macro and 1.28 to 1.40 for the 32x512, and
fast-to-typical ratios of 0.68 and 0.74 to 0.76, so the 10% covered neither corner.
Commit db3c340 set the late derates to the largest slow ratio and the early derates to
the smallest fast ratio, each with the 5% of variation: 1.91 and 0.64 for the 32x256
macro, 1.48 and 0.70 for the 32x512, in both modes' constraints.

Faults of the first layout
--------------------------

Synthesis with the new constraints gave a netlist that placed differently, and its
layout showed three faults, each seen by the flow's reports or by sign-off's electrical
check (``signoff run --only slack,electrical``):

- One met2 gcell edge one track over the global router's reserve of 0.30 while the
  tracks beside it were free. Met2 now keeps 0.25.
- Four nets repaired to just under the 0.5 ns slew limit on their global routes read up
  to 0.512 ns once extracted. Design repair now keeps 10% of the slew limit
  (``SLEW_MARGIN``).
- A buffer of the scan enable tree read 0.513 ns at its input by sign-off. The tree is
  kept from the timing repairs, so no repair had ever looked at it. The repair after
  global routing now frees the tree for its repair of limits.

On the layout of commit 287531b sign-off's slack and electrical checks passed on the
frozen version.

Faults of the ECO on that layout
--------------------------------

Sign-off's extraction put 23% more capacitance on a column bank's write enable than the
ECO's own (84.5 against 68.7 fF), and read 0.535 ns of slew at the macro pin where the
ECO read 0.450 ns. A first cure, a design-wide slew limit of 0.45 ns in the ECO's
repair, changed 6.34% of the cells, over the 5% limit, and was dropped. After its first
route the ECO now sizes up the driver of every SRAM input over 0.40 ns by its own
extraction (8 drivers) and routes them in its second round (commit 3aacf4f). That round
moved four frozen cells that it had resized and then sized back, so sign-off's frozen
check failed on them until ``eco_except.py`` listed plainly moved cells too (the
router's diodes aside).

Results
-------

Sign-off's slack and electrical checks on the layout of commit 3aacf4f, each in its own
output folder, and the least figures at their corners:

=============================== ============ ============ ============ ============
Least slack, ns                 Frozen 014   Frozen 015   ECO 014      ECO 015
=============================== ============ ============ ============ ============
setup, func ss_100C_1v60        0.261        0.183        0.206        0.200
hold, func ff_n40C_1v95         0.092        0.100        0.100        0.095
hold, shift ff_n40C_1v95        0.090        0.100        0.100        0.095
electrical                      passed       passed       passed       passed
=============================== ============ ============ ============ ============

Setup fell by 78 ps in the frozen version, on a path of the code convolver
(``u_conv.code_scram[14]`` to ``u_conv.p1_imag[28]``), since the netlist synthesized
with the new constraints placed differently. The reads out of the column banks, now
timed at 1.91 times the view's delay at ss in place of 1.10, keep 3.31 ns. The ECO changed 1.69% of
the cells (382 added, 299 resized, 5 moved, 87 moved resized).

Not run here: the rest of sign-off, which ran whole on this layout in run 016. The
setup and hold of the macros' address and chip select were not derated.
