Run 033: setup uncertainty at the SRAM clock pins
=================================================

Both modes' constraints set a hold uncertainty of 0.44 ns at the SRAM clock pins and
no setup value there. A pin's uncertainty replaces its clock's for both checks, so the
timer checked setup into every SRAM input with no uncertainty in place of 0.4 ns.
Sign-off's constraint check passed it. The constraints now give those pins
``-setup 0.4`` in a command of their own beside the ``-hold 0.44`` one (commit f7d68df).

The least setup slack into an SRAM input, u_band_q's ``din0[30]`` from its write data
register, was read on the frozen layout at ss in func with the timer's own report and
the layout's extraction, first with the new constraints and then with the pins' setup
uncertainty set back to 0::

   u_band_q.u_macro/din0[30] (sky130_sram_2kbyte_1rw1r_32x512_8)   14.920    6.471    8.449 (MET)
   --- with the pin's setup uncertainty at 0, as before
   u_band_q.u_macro/din0[30] (sky130_sram_2kbyte_1rw1r_32x512_8)   15.320    6.471    8.849 (MET)

No repair worked near these paths, so the layout did not change. Run 033 is ``make
signoff SIGNOFF_ARGS=--record`` with 4 threads from a clean checkout of commit f7d68df
and an empty build folder (27 minutes). Both versions gave SIGNOFF PASS::

   SIGNOFF PASS praxidike_smg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS praxidike_smg_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The checkout stood apart from the locked limits, so the lock check had nothing to
compare. ``signoff lock`` in the working checkout gave LOCK PASS. The figures written
by ``--record`` are those of run 032 to the last digit, and the placed cell counts are
40,497 and 40,892 again.

============================================ ============ ============
Figure                                       Run 032      Run 033
============================================ ============ ============
setup into SRAM inputs, ss, func, frozen     8.849 ns     8.449 ns
                                             (the same
                                             layout, read
                                             as above)
setup into SRAM inputs, ss, func, ECO        not read     8.035 ns
setup at ss, func, frozen and ECO            +0.286,      +0.286,
                                             +0.223 ns    +0.223 ns
hold at ff, frozen and ECO                   +0.080,      +0.080,
                                             +0.098 ns    +0.098 ns
power, workload run, frozen and ECO          73.83,       73.83,
                                             74.97 mW     74.97 mW
SRAM read at ss, frozen and ECO (own check)  -0.176,      -0.176,
                                             -0.562 ns    -0.562 ns
============================================ ============ ============

Still failing: ``make sram-margins`` and ``make eco-sram-margins`` on the SRAM read at
ss, as in run 032, so ``make signoff`` ended with an error. The bench's new reset step
(reset_core, a read frame inside a longer core reset from each ring cycle of a write)
ran in sign-off's bench and gate simulation checks of both versions, which passed. No
release run was made.
