Runs
====

One row for each layout run that decided something. WNS and TNS are at ss_100C_1v60 in
func, and hold is the worst of both modes at every corner (here at ff_n40C_1v95 in
shift), with 5% OCV, 0.4 ns setup and 50 ps hold uncertainty.
Placed figures use placement parasitics and ideal clocks. Banned is the count of cells
that the late kit update bans.

===== ======== ========= ============ ======= ===== ======== ===== ========== ====== ==============================
Run   Commit   Stage     Lanes, cells WNS ns  TNS   Hold ns  Over- DRC        Banned Area
                                                             flow
===== ======== ========= ============ ======= ===== ======== ===== ========== ====== ==============================
001   751a1a7  placement 4, 30,310    +0.119  0     not run  n/a   not run    0      4.11 mm2 core, 50.2% utilized
002   b757b13  placement 6, 36,232    +0.566  0     not run  n/a   not run    0      5.03 mm2 core, 50.1% utilized
003   4f5035a  GDS       6, 39,710    +0.283  0     +0.048   0     0 router   0      5.03 mm2 core, 50.8% utilized
004   4f5035a  sign-off  6, 39,710    +0.283  0     +0.048   0     0 markers  0      SIGNOFF PASS on the layout of 003
005   667cf0a  ECO       6, 39,844    +0.194  0     +0.066   0     0 markers  0      SIGNOFF PASS, 0.51% changed
006   e24b92f  glob. rt. 6, 36,551 to n/a     n/a   not run  1 to  not run    0      ring domain fence, eight
                         38,751                              1,156                   attempts, dropped
007   e24b92f  sign-off  6, 39,663    +0.283  0     +0.048   0     0 markers  0      SIGNOFF PASS, no open-output
                                                                                     gate
008   48e1bac  ECO       6, 40,055    +0.197  0     +0.065   0     0 markers  0      SIGNOFF PASS, 1.55% changed
009   22c8cb4  release   6, 39,663    +0.283  0     +0.048   0     0 markers  0      SIGNOFF PASS both, --release,
                         and 40,055   and     and   and                              clean checkout
                                      +0.197  0     +0.065
010   45b13cf  sign-off  6, 40,546    +0.233  0     +0.012   0     0 markers  0      SIGNOFF FAIL (scan enable slew),
                                                                                     76.26 mW with the port gates
011   2580710  sign-off  6, 40,145    +0.260  0     +0.030   0     0 markers  0      SIGNOFF PASS, 73.45 mW, 50.87%
                                                                                     utilized
012   2279aca  ECO       6, 40,576    +0.205  0     +0.009   0     0 markers  0      SIGNOFF PASS, 74.56 mW, 1.66%
                                                                                     changed
013   12e806d  release   6, 40,145    +0.260  0     +0.030   0     0 markers  0      SIGNOFF PASS both, --release,
                         and 40,576   and     and   and                              clean checkout
                                      +0.205  0     +0.009
014   8224807  slack     6, 40,245    +0.261  0     +0.090   0     not run    0      shift as a second mode in the
                         and 40,683   and     and   and                              repairs, slack and electrical
                                      +0.206  0     +0.100                           pass on both
015   3aacf4f  slack     6, 40,529    +0.183  0     +0.100   0     not run    0      SRAM corner derates; slew and
                         and 40,911   and     and   and                              met2 faults repaired, slack and
                                      +0.200  0     +0.095                           electrical pass on both
016   3aacf4f  sign-off  6, 40,529    +0.183  0     +0.100   0     0 markers  0      SIGNOFF PASS both, --record,
                         and 40,911   and     and   and                              1.90% changed
                                      +0.200  0     +0.095
017   1ba46f3  release   6, 40,529    +0.183  0     +0.100   0     0 markers  0      release 1.2: SIGNOFF PASS
                         and 40,911   and     and   and                              both, --release, clean
                                      +0.200  0     +0.095                           checkout
018   ead9b72  sign-off  6, 42,766    +0.154  0     +0.079   0     not run    0      32x512 late derate 1.59, met2
                         and 42,910   and     and   and                              0.20, slew margin 20%; figure
                                      +0.104  0     +0.085                           checks pass, --record
019   09b1b11  release   6, 42,766    +0.154  0     +0.079   0     see record 0      own utilization check fails
                         and 42,910   and     and   and                              (51.25%), withdrawn
                                      +0.104  0     +0.085
020   06092a6, glob. rt. 6, 40,704    +0.201  0     +0.084   0     not run    0      SRAM hold uncertainty 0.44 ns,
      6795de0  to sign-  (last of                                                    early SRAM clocks; 14 variants,
               off       14)                                                         the last passes sign-off's
                         figure                                                      figure checks, 50.92%
021   968b9f3  sign-off  6, 40,704    +0.201  0     +0.084   0     0 markers  0      frozen SIGNOFF PASS, --record;
                                                                                     ECO failed electrical (early
                                                                                     branches at 0.548 ns), stopped
022   7a9c310  ECO       6, 41,093    +0.204  0     +0.097   0     not run    0      ECO sizes the early branches;
                                                                                     figure checks and goals pass,
                                                                                     --record, 1.94% changed
023   6142cfb  release   6, 40,704    +0.201  0     +0.084   0     0 markers  0      release 1.3: SIGNOFF PASS
                         and 41,093   and     and   and                              both, --release, clean
                                      +0.204  0     +0.097                           checkout
027   none     route     6, 41,238    +0.058  0     +0.070   2     0 router   0      attempt 1, SRAM gates on the
                                                                                     clock port's net, set by hand
                                                                                     and not committed; stopped at
                                                                                     the overflow, 50.99%
027   dd31edb  sign-off  6, 41,210    +0.297  0     +0.082   0     not run    0      read captures delayed; figure
                         figures and  and     and   and                              checks, --record; 50.99% and
                         41,647       +0.189  0     +0.095                           51.04%, ECO 1.85% changed
028   dd31edb  release   6, 41,210    +0.297  0     +0.082   0     0 markers  0      release run, clean checkout:
                         and 41,647   and     and   and                              SIGNOFF FAIL both (port skew,
                                      +0.189  0     +0.095                           slew; ECO also frozen, record)
029   7832422  sign-off  6, 41,217    +0.227  0     +0.057   0     0 markers  0      sequencer mended, clean
                         and 41,690   and     and   and                              checkout, --record: SIGNOFF
                                      +0.164  0     +0.095                           OPEN both (port skew, slew)
030   6fdbf1c  sign-off  6, 41,217    +0.227  0     +0.057   0     0 markers  0      clean checkout, the same DEF
                         and 41,690   and     and   and                              files as 029: SIGNOFF OPEN
                                      +0.164  0     +0.095                           both, record passed
031   4547e6b  GDS       6, 40,497    +0.139  0     +0.072   0     0 router   0      four attempts: captures at the
      to                 (last of                                                    macros, trimmed on the routed
      280d6de            four)                                                       wires; flow's timing and own
                                                                                     SRAM check only
032   f2d1e56  sign-off  6, 40,497    +0.286  0     +0.080   0     0 markers  0      clean checkout, --record:
                         and 40,892   and     and   and                              SIGNOFF PASS both; own SRAM
                                      +0.223  0     +0.098                           check open; 50.90%, 50.95%
033   f7d68df  sign-off  6, 40,497    +0.286  0     +0.080   0     0 markers  0      setup uncertainty at the SRAM
                         and 40,892   and     and   and                              clock pins; clean checkout,
                                      +0.223  0     +0.098                           --record: SIGNOFF PASS both,
                                                                                     figures as 032; own SRAM check
                                                                                     open
===== ======== ========= ============ ======= ===== ======== ===== ========== ====== ==============================

Records: 001-first-synthesis-and-lanes.rst (the lane count), 002-six-lane-floorplan.rst,
003-clock-tree-and-routing.rst, 004-first-full-signoff.rst, 005-eco-late-kit-update.rst,
006-ring-domain-fence.rst, 007-antenna-cure-and-signoff.rst, 008-eco-on-run-007.rst,
009-release-1.0.rst, 010-sram-port-gates-first-layout.rst,
011-power-recovery-signoff.rst, 012-eco-on-run-011.rst, 013-release-1.1.rst,
014-shift-hold-by-repair.rst, 015-sram-corner-derates.rst,
016-signoff-after-derates.rst, 017-release-1.2.rst, 018-sram-read-derate.rst (runs 018 and 019),
020-sram-early-clocks.rst, 021-signoff-early-clocks.rst (runs 021 and 022),
023-release-1.3.rst, 024-sram-capture-rounds.rst and 025-sram-data-registers.rst
(transistor-level SRAM capture and the own SRAM check on the layout of run 021; no
layout run), 026-sram-layout-extraction.rst (the SRAM macros extracted from their
layout and simulated with their wires, and the SRAM margin check on both versions in
both modes, on the layouts of runs 021 and 022; no layout run), and
027-sram-read-window.rst (three attempts at the SRAM read at ss; the flow's own
timing of attempt 1, sign-off's figures of the kept layout), and
028-release-1.4-attempt.rst (the failed release run of that layout), and
029-abandon-close-layout.rst (the layout of the mended sequencer, runs 029 and 030),
and 031-capture-placement-and-routed-trim.rst (runs 031 and 032), and
033-sram-pin-setup-uncertainty.rst. Runs
003 to 005 are superseded by 007 and 008, whose layout differs only in the detailed
routes of antenna nets. The timing of runs 003 and 004
is sign-off's, on its own extraction. runs/signoff.csv holds the main figures of runs
032 and 033, which are equal, written by the sign-off command's ``--record`` option,
which the record check holds later runs to.
