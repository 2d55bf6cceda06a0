Ring domain fence
=================

The ring node sits west of the middle of the die in run 003, about 1 mm from its pins
on the south edge. A fence was tried to keep the ring domain (``u_ring`` and
``u_rst_ring``, 532 cells) in the strip under the lower column banks, with
``ring_clk`` and ``ring_rst_n`` moved into the ring pins' range of the south edge, so
that only the register handshake would cross the die. The fence was an inclusive
placement region made in the macro placement script, and every attempt was judged at
global route. The patch of the last attempt is not kept in the project. Its fence
script and settings are described here and in the plan's section Ring domain.

=================================================== ========= ==================================
Fence and setting                                   Placed    Global route overflow
                                                    WNS, ns
=================================================== ========= ==================================
under the first lower bank and its east channel     +0.363    3 edges, vertical, in that
(20 to 590 um by 21 to 177 um)                                channel's mouths
the same, met2 adjustment 0.25 in place of 0.30     +0.363    1 edge, at the second bank's
                                                              south-west corner
the same, met4 adjustment 0.05 in place of 0.10     +0.363    1 edge, the same one, whose
                                                              capacity stayed at 11
the same, channel east of the first bank widened    -0.170    1,156 edges, at the band
to 80 um, so the second and third banks moved east            accumulator beside ``u_band_q``
fence ending at the first bank's east edge          +0.005    2 edges, at both banks' corners
fence under the middle lower bank                   +0.081    539 edges
fence under the first bank, 60 um below it left     -0.076    478 edges
free for the bank's write-port registers
fence under the lower band memory (1,691 to 2,485   +0.179    63 edges, where the channel
um by 21 to 297 um), ring pins at 66% to 95% of               between the third lower bank
the south edge                                                and the band memory meets the
                                                              lane strip
=================================================== ========= ==================================

The congestion report named the nets of each overflowing edge. They were the ring
side's write data and address, which fan out straight to every register of the core's
register file, with their repair buffers, and the lower banks' port 0 nets, which leave
the banks' south faces and climb the same 60 um channels. About 75 handshake nets with
their buffer trees therefore share a channel that already carries a bank's write port,
and the corner gcells beside the banks, which the macros half cover, ran one track short.
From under the band memory the handshake still has to reach the register file west of
the middle, and it crowded the mouth of the channel beside the band memory.
Every larger change to the fence or the channels moved the placement enough to congest
other parts of the die.

Without the fence the same netlist and flow routed with no overflow (run 007), so the
fence was dropped and the pins stay where run 003 put them. One of the runs above was
first repeated without effect. After the fence and pins were set back, make took the
floorplan stamp of an earlier run with the same inputs as current, while the stages on
disk held a later one. A stage that runs now deletes its own and the later stages'
stamps.

The ring domain in the final layout of run 007, from ``make ring-report`` (ss, the final
stage's extraction):

=================================== ==================================================
Figure                              Run 007, the same as run 003
=================================== ==================================================
ring port routes                    21 ports, 18,137 um in all, longest 2,225 um
                                    (``ring_in_valid``), ``ring_out_*`` 218 to 869 um
ring tree at its 178 registers      insertion 3.901 to 3.952 ns, skew 0.051 ns, with
                                    the delay buffers ahead of its root
handshake, ring to core             4.194 ns slack against 12 ns
handshake, core to ring             9.673 ns slack against 12 ns
=================================== ==================================================
