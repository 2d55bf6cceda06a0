Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and the fixed plan was reviewed again in the same way. Every row is a fault
shown with a concrete case. The first ten rows come from the review of the plan, the
next six from the second review, the next four from the review of the shift clocking
and the SRAM corner derates, the next four from the review of the corrected
derates, and the last nine from the review of the delayed SRAM read captures.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 24 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - Band bypass depth
     - The bypass compared only with S and W. An update of carrier 1 started three cycles
       after the read-clear of its element read on the edge that writes the zero and added
       onto carrier 0's sum.
     - high
     - S compares with W and with the two operations written at the last two edges, and
       the newest match wins.
     - bench run backpressure (stalls after one, two and three read-clears at a carrier
       change, a read right after a last-antenna update, each case counted)
   * - Tail latency and pacing
     - At full rate the last tap arrives near cycle 256 and the band ends near 36,300, a
       tail of about 36,000 cycles. With carrier 1 sent first it waited behind carrier 0.
     - high
     - Work follows completion order, and ``chan_tready`` holds the input one antenna
       ahead of the lanes, which bounds the tail near 4,900 cycles at any rate.
     - bench runs workload and pacing (tail against 7,000 with a fast and a paced
       estimator and carrier 1 first, interleaved carriers finish)
   * - Reset of one domain
     - A ring reset after a completed write cleared the request toggle, and the core
       took it as a new request with reset data. A core reset during a pending write
       returned an acknowledge or replayed the write.
     - high
     - Four-phase handshake. The ring side sees a core reset through a synchronizer and
       drops and counts the pending transfer. The core side is never reset by the ring
       reset (see ring reset in the core domain). Both resets last at least 320 ns.
     - bench runs reset_core, reset_ring and reset_both (each reset alone in every cycle
       of a ring read and write, access in the first cycle after release, a read frame
       inside a longer core reset from every cycle of a write, both resets from a random
       state)
   * - Core reset mid-slot and malformed input
     - After a core reset in mid-block the taps landed at the wrong index and the fixed
       antenna order waited for a block that never came. An early, doubled or missing
       strobe or a missing or repeated antenna ended in the same state.
     - high
     - The input discards until the first strobe, every strobe closes the window, an
       incomplete carrier is abandoned and a malformed or repeated block dropped, each
       with a status bit.
     - bench run malformed (core reset mid-block, early, doubled and missing strobes,
       short, long and repeated blocks, each followed by a clean slot whose band is
       checked)
   * - Exponent from the rounded maximum
     - A maximum of 65,535 got a shift of 1. 32,767.5 rounds to 32,768, which wraps to
       -32,768 and gives the solver a negative diagonal.
     - medium
     - The exponent is the smallest shift for which every rounded mantissa fits, found
       from the rounded block maximum and minimum.
     - bench run exponent (each shift's rounding boundary, positive and negative, on I
       and Q), reference model
   * - LANES and floorplan
     - Setting ``LANES`` to reach the cell count can give five or six lanes and eight or
       nine macros, which the floorplan does not hold.
     - medium
     - None to the plan. Four to six lanes are accepted and extra lanes shorten the
       slot. The first synthesis gave 25,613 cells at four lanes, so ``LANES`` is 6
       (31,042 cells), and the floorplan was redone for nine macros.
     - runs/ record of the first synthesis (count by unit, ``LANES`` decision)
   * - Turned macro met4 stripes
     - The turned estimate memory has horizontal met4 supply stripes that the block's
       met4 straps cannot reach, so its supply was left unconnected.
     - medium
     - The grid script places met5 straps on the stripes of every turned macro.
     - unconnected supply check and floorplan check in CI, grid and IR drop at sign-off
   * - Delay-cell ceiling for the ECO
     - Replacing one delay cell takes about six buffers, so more than about 280 delay
       cells in the frozen netlist use up the 1,900 changes the ECO may make before any
       repair for the higher wire capacitance.
     - medium
     - The frozen netlist holds at most 250 cells of the banned families, recorded in
       every run.
     - runs/ table (banned-family count at every layout, ECO changed-instance count)
   * - Lane copies of the broadcast register
     - Flat synthesis merged the lanes' equal copies of the broadcast register, leaving
       one register to drive about 100 multiplier inputs across the middle of the die.
     - medium
     - Every lane keeps its own ``broadcast_q``, which synthesis must not merge, and
       registers its products before the accumulate.
     - runs/ record of synthesis (kept registers), placed timing of the broadcast paths
       at the slow corner
   * - 34-slot schedule claim
     - The plan claimed 34 slots (2,014 cycles) per antenna at K = 16 and four lanes.
       The pairs inside a lane and between two lanes cannot all be balanced, so at least
       35 are needed.
     - low
     - Claim withdrawn. The baseline of 40 slots (2,200 cycles) meets the throughput
       target.
     - schedule table of the reference model, bench run users (K = 5 and 2, changing
       between slots), bench run workload (slot cycles)
   * - Abandoned carrier
     - A carrier abandoned after some of its antennas were accumulated left partial sums
       in the band memories, and the next carrier added onto them.
     - high
     - All 512 words are cleared before the next carrier's first update.
     - bench run corners (carrier abandoned after five accumulated antennas, next band
       checked)
   * - Second carrier let in early
     - Once the last antenna of carrier 0 had started, no block of the carrier in
       process was waiting, so all eight blocks of carrier 1 entered at once and its tail
       grew to about eight antennas of lane time.
     - high
     - ``chan_tready`` is also held at a block boundary while the carrier in process has
       all eight blocks and any complete block waits.
     - bench run workload (tail against 7,000, both carriers sent in order)
   * - One active code set
     - Work of one slot still running at the next strobe took the new slot's codes and
       K from the single active set.
     - high
     - One active set per estimate buffer, loaded at the strobe that opens the buffer's
       window.
     - bench runs users and corners (codes and K written for the next slot while the
       second carrier of the running slot is still in work)
   * - Block held across the strobe
     - A block of slot N held back by pacing was presented before strobe N+1, accepted
       after it and taken into slot N+1.
     - high
     - A block presented or started in or before the strobe cycle belongs to the
       closing window and is discarded. No port changes. The estimator presents no block
       of slot N+1 before the cycle after the strobe.
     - bench run corners (a block held by ``chan_tready`` at the strobe, a block started
       before and finished after it, a block first presented in the strobe cycle)
   * - Ring reset in the core domain
     - The ring reset cleared core handshake flops asynchronously, so a ring reset during
       a core write could change the held address or data while the core used them.
     - high
     - Four-phase handshake. The core side is never reset by the ring reset, and the held
       address and data are not reset. The core reset reaches the ring side through a
       synchronizer.
     - bench run reset_ring (ring reset in every cycle of a write and of a read)
   * - Convolver scaling
     - The scaling of the 17-bit convolver sums to 12 bits was undefined. A full-scale
       estimate with every chip -1 gives 32,768, which overflows after division by 16.
     - high
     - Division by 16, round to nearest even and saturation to -2048..2047.
     - bench run corners (full-scale estimates, both signs), reference model selftest


Closure review
--------------

The signed-off design and its ECO were reviewed again against a hand-off that chip
integration would accept. Each row is a finding with its fix or its reason for none.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 24 18

   * - Case
     - Finding
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - Outline in the limits
     - The outline joined the targets at RTL freeze but was not yet bounded by sign-off.
     - medium
     - The die area of the frozen floorplan, 5,128,600 um2 at most, is a goal of both
       configurations.
     - goals group of runs 007 and 008
   * - Planned size
     - The size was listed as a miss of the specification's estimate of 38,000 cells,
       although six lanes is the largest count that the specification accepts.
     - low
     - The planned size is the design's own, given beside the estimate. The locked
       cells entry is read as a ceiling, and the own row on it is gone.
     - size group of run 007
   * - ECO on the scan-enable nets
     - Sign-off's equivalence holds scan_en and scan_mode at 0, so nothing showed the
       119 slew buffers on the scan-enable nets intact.
     - high
     - The ECO netlist is proved equal to the frozen final netlist with the scan ports
       free.
     - ``make eco-equivalence``, run 008
   * - Final netlist proof
     - 791 compare points of the convolver's adder tree were left to random
       simulation in sign-off's equivalence of the final netlist.
     - medium
     - The final netlist is proved equal to the placed netlist, which is proved equal
       to the RTL.
     - ``make final-equivalence`` and ``make equivalence``, run 007
   * - Own checks of the ECO
     - The own checks ran on the frozen version only, and the ECO's own targets were
       figures in a record, not checks.
     - medium
     - ``make signoff`` runs every own check on both versions, and the ECO's targets
       (no banned instance, under 5% changed, no macro or pin moved) fail it when
       missed. The change share is a sign-off goal too.
     - ``make eco-own-checks``, run 008
   * - Gates with an open output
     - The router's antenna cure added ``buf_1`` cells as gate load, with the output
       open: ``antload8``, ``antload19`` and ``antload54`` in the frozen netlist, and
       ``antload1`` and ``antload2`` as well in the ECO.
     - medium
     - The router cures antennas with metal bridges alone and the rest is repaired with
       diodes alone, in the flow and the ECO. A check fails on any logic cell whose
       outputs are all open.
     - ``make open-outputs`` on both versions, runs 007 and 008
   * - Ring domain away from its pins
     - The ring node sits about 1 mm from its pins, so the ring ports' nets and the ring
       tree cross half the block.
     - low
     - A fence at the south edge was tried in five placements and overflowed in every
       global route, because the handshake shares the channels of the lower banks'
       write ports. The reason is in the plan's section Ring domain.
     - run 006, ``make ring-report``
   * - Paths that set the margin
     - No record named the paths that limit the clock or the hold margin.
     - low
     - The three worst setup paths in func at ss and the three worst hold paths in each
       mode at ff are recorded with the clock tree's share of power.
     - run 007


Power recovery review
---------------------

The clock gating of release 1.1 changes the clocking of every macro port, so the
plan's section Power was reviewed in the same way as the first plan, by a reviewer who
had only the requirements and the plan. Each row is a case worked through the plan,
with the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 24 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - Bank port 0 address
     - The plan gated the macros' port 0 address registers by the write enable. A
       column bank's port 0 also serves the stager's reads, so after the last write the
       stager would read one word 31 times.
     - high (in the plan)
     - The RTL loads a bank's port 0 address and data on any port 0 access, read or
       write. The plan now says so.
     - every bench run (the stager's broadcasts feed every band element), run 011
   * - Band stage R draining
     - With the enables read as "valid in stage A or B", stage R kept its last
       operation valid after a burst and added the partial again on every cycle.
     - high (in the plan)
     - Every valid flag of the accumulator stays on the free clock with its reset, and
       each stage's payload loads behind the flag of the stage before. The plan now
       names each enable.
     - bench runs workload, backpressure and pacing (bursts with gaps of one to three
       cycles), run 011
   * - Clock at the macro pins
     - The plan said both that the gate's clock arrives early and that the tree
       balances it, and gave no hold figure. If the gate and the pin buffer added to
       the registers' arrival, the chip select, read address and stage A registers on
       the free clock would lose about 0.15 ns of hold at ff.
     - medium
     - The tree balances the gates' outputs against the registers. The plan gives the
       measured arrivals at the SRAM clock pins, the least hold margin at a macro pin
       and the gates' enable slack.
     - ``make clock-report``, ``make sram-margins``, run 011
   * - Savings from occupancy
     - The savings of the band groups used stage occupancy, while an enable of the
       form "A or B" stays on a cycle longer.
     - low
     - Each enable is the single flag of the stage before, so its on-time is the
       flag's measured share. The measured savings of run 011 stand beside the
       estimates.
     - ``make power-table``, run 011
   * - Macro clock held low
     - After an access the gate holds the macro's clock low with the select still
       latched inside the macro.
     - low
     - None needed: the macro acts only at its clock edges, in its model and in its
       timing views, so a clock held low starts no access. The next access brings a new
       rising edge with a new select.
     - gate-level workload runs of sign-off's gatesim on the final netlist, run 011
   * - Simulated read against the view
     - The derates scale the typical view's read (0.34 to 0.53 ns), not the simulated
       one. At ss a column bank's read is timed at most 0.92 ns where the simulation
       gives 3.43 ns with variation, so sign-off overstates the read paths' setup slack
       by about 2.5 ns (2.9 ns for a 32x512 macro).
     - high
     - Derates not changed: the view is the kit's model of the macro, and a derate of
       about 11 would time its slowest load point past the half cycle. Every read path
       is timed again with the simulated ss read in place of the view's, and the least
       margin stands as an estimate among the open items. Since run 026 the simulated
       read is that of the macros' layout extraction, which misses the half cycle at ss,
       an open item of its own.
     - ``make sram-margins`` (0.54 ns from a column bank, 1.33 ns from a 32x512 macro),
       run 016; with the wires -3.266 ns from a column bank, run 026
   * - SRAM check values
     - The macros' setup and hold values at the address and chip select stay at the
       typical view's. Scaled like the read, setup at ss would grow by about 0.09 ns and
       hold at ff by about 0.02 ns, a fifth of the least hold margin at a macro pin.
     - low
     - Not derated. Their simulation at the corners is listed among the open items with
       its result.
     - spice/sram_corners.rst
   * - Ring clock delay chain
     - The plan said 11 buffers close a 0.6 ns gap, but a clkbuf at the slow corner
       takes at least 0.09 ns, so 11 would add 1 ns or more.
     - low
     - The plan gives the measured gap at the slow corner (1.48 ns against 3.62 ns), the
       cell, and the count and delay of the buffers that the flow put in.
     - flow log of run 016 (13 buffers, 0.05 ns short of the core tree)
   * - Hold between the domains in shift
     - With ``scan_en`` high every crossing flip-flop captures its scan input, so the
       hold checks on their ``D`` pins in shift guard nothing, yet the repair pads them.
     - medium
     - Not changed. The checks are pessimistic but correct as timed, and the repair
       meets them with about 130 buffers (run 016). The plan says so, and names the alternative
       (hold false at the named ``D`` pins in shift) that would need its own proof.
     - ``make hold-classes``, run 016
   * - SRAM hold at the address pins
     - The view gives -0.056 ns of hold at the address and chip select. The simulated
       32x256 registers need 0.21 to 0.26 ns at tt and up to 0.33 ns at ff, so the least
       hold into an address pin (0.160 ns at tt, run 016) would be about -0.1 ns.
     - high
     - Not fixed in release 1.2, which was under way. Release 1.3 checks hold at the
       SRAM clock pins with 0.44 ns of uncertainty and clocks the SRAM ports early to
       meet it. The 32x512 and slow-corner capture runs followed (run 024): the
       largest need is 0.260 ns at tt and ff, which the 0.44 ns covers, and 0.351 ns at
       ss, for which the own check holds 0.02 ns more. The 32x256 data and mask
       registers, simulated in run 025, need less.
     - spice/sram_corners.rst, ``make sram-margins`` (runs 021, 024 and 025)
   * - Precharge not timed
     - The view puts both ``dout`` edges after the falling edge, while ``dout`` falls
       1.23 ns after the next rising edge at ff, the edge that captures it. Sign-off's
       hold at the capture registers does not see this.
     - medium
     - The plan gives the margin: the capture registers' clocks lie within 0.13 ns of the
       macros' at ff, so the capture holds by more than 1 ns, and no path captures
       ``dout`` on a falling edge or over more than one cycle.
     - ``make clock-report``, run 016
   * - 32x512 early derate
     - The 0.70 rests on a precharge arc of an earlier run whose figures are not in the
       table, and a precharge ratio does not bound the read's.
     - low
     - Kept. The 32x512 read at ff ended after the release: 0.79 to 0.81 of
       typical, an early derate of 0.75, which 0.70 covers. Its precharge at ff repeats
       the earlier run's 2.21 to 2.34 ns.
     - spice/sram_corners.rst
   * - Rounding of the kept derates
     - The 32x256 read gives 1.547 and 0.727, which round in the safe direction to 1.55
       and 0.72, not 1.54 and 0.73.
     - low
     - The plan gives 1.55 and 0.72. The derates of 1.91 and 0.64 cover both.
     - none needed
   * - Hold padding of delayed captures
     - With the captures clocked 2.7 to 4.0 ns after their macros at ss, every scan path
       into a capture register needed that much hold padding: 1,619 and 1,120 hold
       buffers against 128 and 569 in run 021, and 51.18% of the core, over the 51%
       that ``make utilization`` allows.
     - high
     - The capture registers of a port follow one another in their scan chain, so only
       the first takes a shift path from an earlier-clocked flop. The frozen layout ended
       at 50.99% and the ECO version at 51.04% in run 027, and at 50.90% and 50.95% in
       run 032.
     - ``make utilization`` and ``make eco-own-checks``, runs 027 and 032
   * - Capture at the middle
     - With the precharge at ff without wires, all 12 column-bank ports stopped at the
       ff guard, far from the middle of the window at ss (colbank[2] port 0: read
       -1.439 ns, hold past the precharge +0.413 ns).
     - high
     - The precharge at ff with the wires was measured (1.661 and 2.082 ns against
       1.293 and 1.347), and the step now reaches the middle on the frozen layout. The
       plan says where the fast corner bounds it instead, as on the ECO's port 0.
     - spice/sram_corners.rst, ``make sram-margins``, run 027
   * - Balance on estimates
     - The step balances on the placement's parasitics. Routed, one hold past the
       precharge at ff fell from 0.202 to 0.072 ns, and an earlier run routed to -0.069 ns.
     - medium
     - After detailed routing the flow extracts the layout and balances every capture
       again on the routed wires, in rounds until one changes nothing, with 0.3 ns at ff
       (0.32 ns in the ECO). The capture registers stand at their data pins, so the bits
       of a port arrive alike. Run 032's routed margins at ff are 0.462 ns and more
       (frozen) and 0.324 ns and more (ECO).
     - ``make sram-margins``, ``make eco-sram-margins``, runs 027 and 032
   * - ECO only adds buffers
     - Where the update's figures leave less than the guard at ff, the ECO could not take
       a frozen capture buffer out, and the check would fail at ff.
     - medium
     - The step first takes buffers out while the hold at ff is under the guard or the
       capture lies past the middle at ss. The ECO of run 027 took out 29.
     - ``make eco``, ``make eco-sram-margins``, run 027
   * - Figures by macro, not port
     - The 32x256 figures joined port 0's read to port 1's precharge (a window of 1.312 ns
       against 1.480 and 1.578 ns on the real ports), and the 32x512 reads on port 1
       took port 0's ratio.
     - medium
     - Every figure is now given by macro and port. The 32x512 read takes the 32x256
       ratio of the same port, and its precharge at ss the 32x256 macro's, the earlier
       one, in place of a ratio. Three ports now meet both sides at ss, so the plan says
       most ports, not every one.
     - ``make sram-margins``, run 027
   * - Check blind to a bad capture
     - At ss the check fails whether the capture is balanced or not delayed at all.
     - medium
     - Partly. The check prints every port's read and both precharge margins, and the
       miss stands in signoff/pending with its least figure. A worse capture is seen in
       the printed figures, not in the check's result.
     - ``make sram-margins``
   * - Figures without a record
     - The plan quoted a run 027 that had no record.
     - low
     - runs/027-sram-read-window.rst gives the runs and the per-port figures.
     - run 027
   * - Window sum not constant
     - With 5% of variation on the clock paths the sum of the two margins at ss falls by
       about 0.1 ns for each ns of capture delay.
     - low
     - The plan says so and gives the sums at the chosen captures.
     - none needed
   * - Read then write
     - The window's close is simulated for a read followed by a read only, while the
       column banks' port 0 alternates reads with writes.
     - low
     - Not simulated. The plan and the README list it.
     - none
