Praxidike-SMG
=============

Praxidike-SMG builds the banded system matrix for TD-SCDMA joint detection in one
sector of the smart-antenna baseband chip. In every uplink timeslot it takes the
channel estimates of eight antennas on two carriers, forms the combined response of
every active user on every antenna, and sums the band of the Gram matrix of those
responses over the antennas. The band leaves in block floating point. The block is one
level, implemented flat on sky130hd at 76.8 MHz with about 31,000 synthesized cells and
nine SRAM macros at six lanes. Its top module is ``praxidike_smg``, and the units below are a logical
hierarchy only.

Ports, streams, registers and reset behaviour are specified in the interface
specification.


Terms and sizes
---------------

========== ===================== ==================================================
Symbol     Value                 Meaning
========== ===================== ==================================================
K          1 to 16 per carrier   active users, set over the register ring
Q          16                    chips per symbol (spreading factor)
W          16                    channel taps per antenna
N          31                    samples of a combined response (Q + W - 1)
A          8                     receive antennas
L          6 (4 to 6)            MAC lanes, top-level parameter ``LANES``
T          13.0208 ns            core clock period (76.8 MHz, 60 times 1.28 Mcps)
slot       51,840 cycles         one 675 us timeslot at the core clock
========== ===================== ==================================================

The band of one carrier is the Hermitian main block, K(K+1)/2 elements, and the first
off-diagonal block, K*K elements. At K = 16 that is 136 + 256 = 392 complex elements.
One antenna of one carrier costs 136 x 31 + 256 x 15 = 8,056 complex multiply-accumulates
at K = 16, and one carrier 64,448.

A work item is one (carrier, antenna) block of estimates on its way through the
convolver and the lanes. The carrier in process is the carrier whose work items the
lanes are running or will run next.


Arithmetic
----------

Codes
~~~~~

Each carrier has a scrambling code of 16 chips with 2 bits a chip. The value s stands
for j^s, so the chips take the values +1, +j, -1 and -j. Each user has a 16-bit
channelization code in which bit q = 1 negates chip q. The composite chip of user k is

.. math::

   c_k[q] = j^{(s_q + 2\,ch_k[q]) \,\mathrm{mod}\,4}

so multiplying by a chip needs no multiplier. Multiplying by j maps x + jy to -y + jx.

Combined response and its scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate of antenna a is h_a[w], w = 0..15, with 12-bit signed I and Q. The
combined response of user k is

.. math::

   B_k[n] = \sum_{q=0}^{15} c_k[q]\, h_a[n-q], \qquad n = 0 \ldots 30

where terms with n - q outside 0..15 are zero. The sum is exact, and I and Q each lie
within -32768..32768 (17 bits signed). The convolver stores it as

.. math::

   b_k[n] = \mathrm{sat}_{12}(\mathrm{rne}(B_k[n] / 16))

separately on I and Q. rne rounds to nearest with ties to even, and sat12 clamps to
-2048..2047. At full scale every tap is -2048 - j2048. With every chip +1, B[15] is
-32768 - j32768 and b[15] is -2048 - j2048 without saturation. With every chip -1,
B[15] is +32768 + j32768, which divides to 2048 and saturates to 2047 + j2047. Ties go
to even, so B = 40 gives 2.5 and stores 2, and B = 56 gives 3.5 and stores 4.

Band elements
~~~~~~~~~~~~~

The band elements of one carrier are summed over the eight antennas in 32-bit two's
complement:

.. math::

   M(i, j) = \sum_{a} \sum_{n=0}^{30} \overline{b_i[n]}\, b_j[n], \qquad 0 \le i \le j < K

   O(i, j) = \sum_{a} \sum_{n=0}^{14} \overline{b_i[n+16]}\, b_j[n], \qquad 0 \le i, j < K

Here b_i and b_j are the responses on antenna a. The off-diagonal element is the overlap
of symbol m of user i with symbol m + 1 of user j. For x = xr + j xi and y = yr + j yi, conj(x) y has real part xr yr + xi yi and
imaginary part xr yi - xi yr. Each part is bounded by 2 x 2048 x 2048 x 31 x 8 =
2,080,374,784, which is below 2^31, so the 32-bit sums never overflow.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each carrier's band leaves as two blocks, the main block and the off-diagonal block.
Every block has one 5-bit exponent s, shared by all of its I and Q values, and each
value x leaves as the 16-bit mantissa rne(x / 2^s). The shared scale follows the
block-scaled formats in *Numerical Representation, Arithmetic, and Precision* (section
1.2.1, Numerical Representation, Arithmetic Circuits, and Precision Contracts) and the
shared scale factor in *Fractional-Exponent Floating-Point Numbers* (section 3, Number
representation). Rounding is round to nearest with ties to even, the default mode
described in *Floating-Point Formats and Software Emulation* (section Introduction to
the floating-point standard).

The exponent is the smallest s in 0..17 for which every rounded mantissa of the block
fits in -32768..32767. Because rounding can carry a value over the limit, s is taken
from the rounded extremes and not from the magnitude alone. The accumulator tracks the
largest value (max) and the smallest value (min) over every I and Q of the block, and s
is the smallest shift with rne(max / 2^s) <= 32767 and rne(min / 2^s) >= -32768.

============ ===== ===============================================
Extreme      s     Reason
============ ===== ===============================================
max 32767    0     fits unshifted
max 32768    1     32768 does not fit
max 65533    1     32766.5 rounds to 32766
max 65535    2     32767.5 rounds to 32768, which does not fit
min -32768   0     fits unshifted
min -65536   1     -32768 fits
min -65537   1     -32768.5 rounds to the even -32768
min -65538   2     -32769 does not fit
============ ===== ===============================================

A shift of 1 for a maximum of 65,535 would wrap the diagonal to -32768 and hand the
solver a negative power, which is why the rounded value decides.

In hardware rne(x / 2^s) is an arithmetic right shift by s with round bit x[s-1] and
sticky bit OR(x[s-2:0]). The shifted value is incremented when the round bit is set and
either the sticky bit or the shifted value's least significant bit is set. The
convolver uses the same rule with s = 4 before it saturates.


Units and data flow
-------------------

Estimates enter on the west, are stored, convolved with each user's code into the
column banks, multiplied in the lanes, accumulated into the band memories and leave on
the east.

====================== ============================ ====================================
Unit                   Instance                     Function
====================== ============================ ====================================
input stage            ``u_input``                  AXI4-Stream slave for the estimates,
                                                    writes the estimate memory, checks
                                                    block framing, keeps the slot window,
                                                    paces ``chan_tready``
sequencer              ``u_seq``                    orders the work items by completion
                                                    and runs the lane schedule
code convolver         ``u_conv``                   reads the 16 taps of a work item and
                                                    forms b_k[n] for every user, one
                                                    sample a cycle, with a 16-term adder
                                                    tree, then scales to 12 bits
column stager          ``u_stager``                 loads one user's 31-sample column
                                                    into one of two buffers while the
                                                    other broadcasts to every lane
MAC lanes              ``u_lane[0..LANES-1]``       one complex multiply-accumulate a
                                                    cycle each, 12-bit operands, 32-bit
                                                    accumulators
band accumulator       ``u_band``                   adds lane partials into the band
                                                    memories by read-modify-write,
                                                    tracks the block extremes, serves
                                                    the readout
output stage           ``u_bfp``                    computes the exponents, rounds the
                                                    mantissas, AXI4-Stream master
ring node              ``u_ring``                   frame decode and forwarding in the
                                                    ring domain, ring side of the
                                                    register handshake
registers              ``u_regs``                   core side of the handshake, shadow
                                                    and active code sets, status
reset synchronizers    ``u_rst_core``,              asynchronous assertion, two-flop
                       ``u_rst_ring``               release per domain
memory wrappers        ``u_chest``, ``u_colbank``,  one macro each, instance ``u_macro``
                       ``u_band_i``, ``u_band_q``   inside the wrapper
====================== ============================ ====================================

User k lives in lane k mod L as local user k div L, so a small K still spreads over
every lane. For each work item the convolver reads the 16 taps from the estimate memory
into its tap register and writes b_k[n] for k = 0..K-1 and n = 0..30 into the
next-antenna half of the column banks, K x 31 cycles in all. It uses the codes and K of
the active code set that belongs to the item's estimate buffer. The lanes meanwhile work
on the current half. The half toggles with every work item, so convolution of one
antenna overlaps the lane work of the antenna before it.

The stager broadcasts the columns j = 0..K-1 one sample a cycle on a bus that every lane
registers into its own copy, ``broadcast_q``. Synthesis must keep these copies apart,
because a merged register would drive about a hundred multiplier inputs across the
middle of the die. Each lane reads its own user's samples from port 1 of its column bank,
conjugates them, multiplies by the broadcast sample, registers the product and
accumulates it. At the end of a slot each busy lane hands a partial (element, I, Q) to
the band accumulator. The accumulator starts one operation a cycle, and a slot lasts at
least 15 cycles, so the partials of one slot are sent during the next.

The band accumulator adds every partial into the band memories. During the eighth
antenna of a carrier it tracks the block extremes of the new sums, and when the last
partial is written the output stage computes the two exponents and reads the band out
through the same pipeline, clearing each word as it goes.

Clock gates are placed on register groups that share one enable across 16 or more flops:
the code register sets, the stager buffers, the convolver tap register, the idle lanes
and their slot data, the macros' write registers, the band accumulator's later stages,
block registers and carrier table, and the rounding registers. Each macro port's clock
also passes a gate, enabled in the cycles that the port is selected (see Power). Each
gate is a ``praxidike_clock_gate`` wrapper (ports ``clk``, ``enable``, ``test_enable``,
``gated_clk``) around ``sky130_fd_sc_hd__sdlclkp``. Every crossing between the clock
domains goes through a ``praxidike_sync`` two-flop synchronizer (ports ``clk``,
``rst_n``, ``d``, ``q``) or is qualified by one of its outputs.


Lane schedule
-------------

The lanes take the columns j = 0..K-1 in order. The stager loads column j, 31 samples
of b_j from bank j mod L at local user j div L, into one buffer while the other
broadcasts column j - 1.

Column j has a main phase of m_j = floor(j / L) + 1 slots of 31 cycles. In main slot s
lane l computes M(i, j) with i = sL + l when i <= j and idles otherwise. The off phase
follows, with ceil(K / L) slots of 15 cycles. In off slot s lane l computes O(i, j) with
i = sL + l when i < K and idles otherwise. A main slot sweeps n = 0..30 with the lane
reading b_i[n] against the broadcast b_j[n]. An off slot sweeps n = 0..14 with the lane
reading b_i[n + 16] against the broadcast b_j[n]. All lanes start every slot together,
so one broadcast index serves them all. Slots follow one another without an idle cycle
unless the band accumulator stalls the lanes.

The lane cycles per antenna are

.. math::

   C(K) = \sum_{j=0}^{K-1} \left( 31 \left( \lfloor j/L \rfloor + 1 \right)
          + 15 \left\lceil K/L \right\rceil \right)

and a carrier takes 8 C(K). At K = 16 and L = 4 an antenna takes 40 main slots and 64
off slots, 1,240 + 960 = 2,200 cycles, and the lanes are busy 8,056 of 8,800 lane-cycles
(92%). At L = 6, the chosen count, it takes 30 main slots and 48 off slots, 930 + 720 =
1,650 cycles, with the lanes busy 8,056 of 9,900 lane-cycles (81%). Turning some main
elements to column i and lane(j) could save main slots, but never below 35 at L = 4, because the six pairs inside a lane and the sixteen between two
lanes cannot all be balanced. The baseline is kept because it meets the throughput
target.

The table was computed from the formula above. The reference model gives the same table
with ``python3 model/praxidike_model.py schedule``.

==== ========== ========== ========== =====================
K    C(K), L=4  C(K), L=5  C(K), L=6  slot (16 C(K)), L=6
==== ========== ========== ========== =====================
1    46         46         46         736
2    92         92         92         1,472
3    138        138        138        2,208
4    184        184        184        2,944
5    336        230        230        3,680
6    428        397        276        4,416
7    520        489        458        7,328
8    612        581        550        8,800
9    870        673        642        10,272
10   1,008      765        734        11,744
11   1,146      1,053      826        13,216
12   1,284      1,191      918        14,688
13   1,648      1,329      1,236      19,776
14   1,832      1,467      1,374      21,984
15   2,016      1,605      1,512      24,192
16   2,200      2,014      1,650      26,400
==== ========== ========== ========== =====================

The last column counts both carriers at equal K, without convolution, stalls or readout.


Memories
--------

All memories are sky130 1RW+1R macros behind wrapper modules. Port 0 is read-write and
port 1 is read-only. The macro samples its inputs at the rising edge and gives read data
after the falling edge, and the wrapper captures it at the next rising edge. Every macro
input is driven straight from a register and every output is captured straight into a
register, because only a typical view of the macros exists and the slow-corner read
time is an estimate. Port 0 writes use ``wmask0`` = 4'hf. A port 0 write and a port 1
read of the same address in one cycle leave the read undefined, and the design never
uses such a read.

================ ================================== ================================= ==========================
Instance         Macro                              Address                           Word
================ ================================== ================================= ==========================
``u_chest``      sky130_sram_2kbyte_1rw1r_32x512_8  {buffer, carrier, antenna[2:0],   {8'b0, I[11:0], Q[11:0]}
                                                    tap[3:0]}
``u_colbank[l]`` sky130_sram_1kbyte_1rw1r_32x256_8  {half, local_user[1:0],           {8'b0, I[11:0], Q[11:0]}
                                                    sample[4:0]}, sample 0..30
``u_band_i``     sky130_sram_2kbyte_1rw1r_32x512_8  {block, i[3:0], j[3:0]}           32-bit signed sum, I
``u_band_q``     sky130_sram_2kbyte_1rw1r_32x512_8  {block, i[3:0], j[3:0]}           32-bit signed sum, Q
================ ================================== ================================= ==========================

================ ========================================== ==============================
Instance         Port 0                                     Port 1
================ ========================================== ==============================
``u_chest``      input stage writes                         convolver reads
``u_colbank[l]`` convolver writes the next half, stager     lane l reads the current half
                 reads the current half                     every cycle
``u_band_i/q``   accumulator writes sums and zeros          accumulator reads for updates
                                                            and readout
================ ========================================== ==============================

The estimate memory holds two buffers of 2 carriers x 8 antennas x 16 taps, one for the
open slot window and one for the work of the slot before. Column bank l holds the users
k with k mod L = l, at most four at L = 4 to 6, for the current and the next antenna.
The band memories hold one carrier at a time. Main element (i, j), i <= j, is at
{0, i, j} and off-diagonal element (i, j) at {1, i, j}, so 392 of the 512 words are used
at K = 16. The column banks follow ``LANES``, so five or six lanes add one or two macros.

The code sets sit in flops. Each carrier has a 16-chip scrambling code of 2 bits a chip
and 16 channelization codes of 16 bits, plus a 4-bit user count. There is one shadow set
written over the ring and one active set per estimate buffer. One set is 2 x (32 + 256) =
576 code flops, and the three sets hold 1,728 besides the counts.


Band accumulator
----------------

The accumulator starts one operation a cycle: UPDATE adds a lane partial to an element,
READCLEAR reads an element for the output stage and writes zero, and CLEAR writes zero.
Each operation passes four stages:

====== ===========================================================================
Stage  Action
====== ===========================================================================
A      read address registered, sampled by both band macros at the next edge
R      read data after the falling edge, captured at the next rising edge
S      same-address bypass and 32-bit add on I and Q, one cycle
W      result registered and presented to port 0, written at the next edge
====== ===========================================================================

An operation started at cycle t samples its read at edge t + 1 and its write at edge
t + 4. A later operation on the same address started at t + 1 or t + 2 would read the old
word, and one started at t + 3 reads on the edge that writes, which the macro leaves
undefined. Stage S therefore compares its address with the operation in W and with the
two operations written at the last two edges, and takes the newest match. A READCLEAR or
CLEAR supplies zero to later matches. From a distance of four cycles the macro returns
the written word.

After core reset the accumulator clears all 512 words before it takes the first update.
A finished carrier is read out by READCLEAR in output order, which is increasing address
within each block and the main block first, so the next carrier accumulates into a
cleared band. An UPDATE of the next carrier to element e waits until the readout has
passed e, which is an address comparison, and the lanes stall rather than overtake it.
The bypass is used at every carrier change, when a waiting update starts one to three
cycles behind the read-clear of its element, and when the readout reaches an element
just updated by the last antenna.

When a carrier is abandoned after the lanes have started any of its antennas, an antenna
started in the cycle its window closes included, the rest of its work is discarded in
the convolver, the lanes and the update pipeline. Any readout
already running finishes, and all 512 words are cleared before the next carrier's first
update.


Input, windows and pacing
-------------------------

Every slot strobe closes the receive window of the slot before and opens a window on the
estimate buffer that the last opened window did not use. A window whose buffer is still
in use by older work is not opened, and its blocks are discarded. A carrier whose window
closes with fewer than eight complete blocks is abandoned. The close also counts the
events of its own cycle, a block that completes in the strobe cycle and an antenna that
the lanes start then. A block presented or started in or before the strobe cycle belongs
to the closing window, so a block that pacing held across the strobe is discarded and
never mixes two slots. The interface specification gives the exact rules for every kind
of block, including late and malformed ones.

Work follows completion. The carrier whose first block completes first is processed
first, its antennas in the order in which they complete, whether or not the carrier is
complete yet. The eighth antenna processed is the last, on which the block extremes are
tracked. When the lanes have finished the eighth antenna of the carrier in process, the
next carrier in process is the one whose earliest waiting block completed first.

``chan_tready`` is held low at a block boundary while a complete block of the carrier in
process waits for the lanes, and also while the carrier in process has all eight blocks
and any complete block waits. The input therefore runs at most one antenna ahead of the
lanes within the carrier in process, which bounds the tail latency at any arrival rate
for the sending orders given under Throughput and latency.
No order of blocks can stop the block, because the block that holds the input back
always belongs to the carrier in process or runs next.


Code sets and register ring
---------------------------

The ring writes a shadow code set. Each slot strobe that opens a window on estimate
buffer b copies the shadow set into active set b, and every work item uses the active
set of its own buffer in the convolver, the lanes and the readout. A new user count or
code therefore takes effect for the next slot that opens a window, and never changes
under work already running. A core reset clears the shadow set and both active sets,
which gives one user per carrier with every chip +1. A ring reset leaves them as they
are.

The ring is a daisy chain of 8-bit hops with valid and frame flags on its own clock.
A frame is seven bytes: a hop count, a command, a register address and four data bytes,
most significant first. The node forwards every byte one ring cycle later and decrements
the hop count, and a frame that arrives with hop count 0 is addressed to this node, so
the three instances on one chip need no strap pins. Writes and reads cross to the core
through a four-phase handshake, and reads are posted, so a read frame returns the result
of the read before it.

============= ========= ===========================================================
Address       Name      Contents
============= ========= ===========================================================
0x00          ID        block identifier
0x01          STATUS    sticky event bits and the SYNCED flag
0x02          DROPS     ring transfers dropped by a core reset or while busy
0x03          USERS     K - 1 for each carrier
0x04, 0x05    SCRAM0/1  scrambling code of carrier 0 and 1
0x10 to 0x17  CHAN0     channelization codes of carrier 0
0x18 to 0x1F  CHAN1     channelization codes of carrier 1
============= ========= ===========================================================

The status bits are ABANDONED, BAD_LENGTH, REPEATED, LATE_BLOCK and WINDOW_SKIPPED, set
by the core and cleared by writing 1, and SYNCED, which is set once a strobe has been
seen since core reset. Field layouts, access types, reset values and byte timing are in
the interface specification.


Clocks, resets and modes
------------------------

========== ========== ======================== =====================================
Clock      Port       Period (func)            Domain
========== ========== ======================== =====================================
core_clk   core_clk   13.0208 ns (76.8 MHz)    everything but the ring node
ring_clk   ring_clk   80 ns (12.5 MHz)         ring node and its side of the
                                               register handshake
========== ========== ======================== =====================================

The clocks are asynchronous to each other. The crossings are the request of the register
handshake with its held write flag, address and data, the acknowledge and read data back,
the core reset level into the ring domain and the two reset releases. Each path between
the domains is bounded by a maximum delay with a written reason.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted asynchronously and
released through its own two-flop synchronizer (``u_rst_core``, ``u_rst_ring``), and
each resets its own domain only.

A core reset clears the core, including the shadow and active code sets and the status
register. The ring side sees it through a ``praxidike_sync`` of ``core_rst_n`` in the ring
domain as a level (core down). While core down is seen the ring side holds its request
low, and a transfer that was pending is dropped and counted. No transfer is replayed
after the core leaves reset.

A ring reset clears the ring side, so its request is low. The core side of the handshake
never sees ``ring_rst_n`` and is never reset by it. The four-phase handshake returns to
idle by itself, because the core sees the request fall and drops its acknowledge. The
held write flag, address and data are not reset, so a core write in flight at the ring
reset completes with stable data. The core's shadow, active and status registers are
untouched.

Both resets must be held for at least four ring periods (320 ns, 25 core cycles). For a
core reset, the ring side needs up to three ring periods to see core down through its
synchronizer and drop its request. The request must be low before the core leaves reset,
or the core would take a pending request as new and perform it twice. For a ring reset,
the core side must see the request fall and drop its acknowledge, which takes a few core
cycles, and the ring synchronizer needs two ring edges. Four ring periods cover both.
320 ns is 24.6 core cycles, rounded up to 25.

Modes and scan
~~~~~~~~~~~~~~

====== ===================== ================== =================================
Mode   Clocks                Control inputs     Use
====== ===================== ================== =================================
func   13.0208 ns, 80 ns     scan_mode = 0,     operation
                             scan_en = 0
shift  both 50 ns (20 MHz)   scan_mode = 1,     scan shift from the tester
                             scan_en = 1
====== ===================== ================== =================================

The flow inserts full scan in eight chains whose lengths differ by at most 10%. A chain
that changes clock domain does so once, through a lockup latch. ``scan_en`` is the test
enable of every clock gate, so every gated flop shifts. In scan mode both reset
synchronizers are bypassed and the resets come straight from the ports. The RTL ties
``scan_out`` low and leaves ``scan_in`` unconnected until the chains are stitched.

In shift the tester drives ``core_clk`` and ``ring_clk`` in phase, so every path between
the domains is timed for hold, although hold between them is false in func. Two measures
meet it together. Before the chain described here, the ring registers' mean clock
arrival is 1.48 ns at the slow corner against 3.62 ns for the core registers (about 0.6
ns apart at the fast corner). The flow therefore puts clkbuf_2 cells ahead of the ring
tree's root, one at a time, until one more would take the ring registers' mean arrival
past the core registers' at the slow corner. Run 016 took 13 buffers, about 0.16 ns each, and ended 0.05 ns short of the core tree on the flow's placement estimate; run 021 took 12 and ended 0.06 ns short. Padding
the held write bits and the acknowledge by the whole gap would take hundreds of buffers.
What the chain leaves comes from the spread of each tree and from on-chip variation,
since the two trees share no clock path. The hold repairs after the tree, after global
routing and in the ECO time shift as a second mode at both corners beside the functional
constraints, and pad what the chain leaves short to the margin that each repair keeps
(0.1 ns in the flow, 0.02 ns in the ECO).

These checks are pessimistic. With ``scan_en`` high, a scan flip-flop captures its scan
input, not ``D``, but the cell's hold check on ``D`` has no condition on the scan
enable, so the timing tools check it in shift as well. The repair meets it with about 130 hold buffers that lie on no path that func times (run 016; 105 in run 021). The alternative, hold
made false between the clocks at the named crossing flip-flops' ``D`` pins in shift,
would need its own proof and is not used.


Throughput and latency
----------------------

Both carriers at K = 16 must finish within 38,000 cycles of the slot strobe when the
estimator sends as fast as ``chan_tready`` allows and ``band_tready`` stays high. The
last band beat must leave within 7,000 cycles of the last accepted tap of the last
antenna. The slot is 51,840 cycles.

=========================================== ============ ==========================
Step                                        Cycles       Derivation
=========================================== ============ ==========================
first convolution                           about 530    16 beats in, 16 tap reads,
                                                         16 x 31 samples, pipeline
lanes, both carriers                        26,400       2 x 8 x 1,650
stalls at the carrier change and pipelines  about 300    updates of carrier 1
                                                         wait on the readout of
                                                         carrier 0
last readout                                420          2 + 136 + 256 beats and
                                                         the pipeline
total                                       about 27,650 target 38,000
=========================================== ============ ==========================

The margin is about 10,000 cycles (27%) at K = 16 with six lanes. With four lanes the
lanes alone take 35,200 cycles and the total is about 36,500, a margin of 4%. The stall at the carrier change is
bounded by the length of one readout, because once the readout has passed an element no
update waits on it.

Pacing keeps the input at most one antenna ahead of the lanes. When the last tap of the
last antenna arrives, the antenna before it may have just started in the lanes, so the
worst tail is about 1,650 + 1,650 + 500 = 3,800 cycles at six lanes (4,900 at four).
That is two antennas of lane time followed by the update pipeline, the exponents and the
readout. The margin to 7,000 is about 3,200 cycles. When the estimator is slower than the
lanes the antenna before has already finished, and the tail is about 530 + 1,650 + 500 =
2,700.

The 7,000-cycle bound holds when the slot's last block belongs to the carrier processed
second, as it does when the estimator sends the slot carrier by carrier, in either
carrier order, or alternates between the carriers. Pacing does not hold back the other
carrier while the carrier in process is incomplete and none of its blocks waits. When
the slot's last block belongs to the carrier processed first, all of the other carrier
follows it, because the band memories hold one carrier, and no pacing can do better for
that order. The tail is then up to ten antennas of lane time and about 700 cycles: the
antenna in the lanes when the last tap arrives, the last antenna itself and the other
carrier's eight. At K = 16, full rate and ``band_tready`` high, carrier A's antennas 0
to 6, then carrier B's eight, then A's antenna 7 give 17,021 cycles from the last tap to
the last beat at six lanes (bench run tail_order, against 10 x 1,650 + 700), and the same
count gives about 22,700 at four. The slot still ends within 38,000 cycles (27,641 in
that run).

The 38,000-cycle figure holds when the lanes are free at the strobe. Work left from the
slot before, such as a complete carrier that waited behind one abandoned at the close,
runs first and delays the slot by its lane time.


Floorplan and power
-------------------

The outline is a 4:3 rectangle, width to height, at 48% utilization, counted as standard
cells, taps and macros over the core area, which is the definition the flow and sign-off
use. The data flows west to east.

=================== =====================================================================
Region              Contents
=================== =====================================================================
west                input stage at the channel pins, and ``u_chest`` turned by 90
                    degrees clockwise (R270) so that its write port faces the input stage
                    and its read port faces the convolver
center-west         convolver and code registers, with the ring node and register
                    crossing among them (see Ring domain below)
center              the six column banks in two rows of three with their read ports
                    facing the middle, lanes and stager in the strip between the rows,
                    write ports facing out with a routing channel to the die edge
east                ``u_band_i`` ending the top row and ``u_band_q`` ending the bottom
                    row, with the accumulator between them, read ports facing it, and
                    the output stage at the band pins
=================== =====================================================================

Every macro has port 0 on its bottom edge and port 1 on its top edge. The estimate
memory's ports must face west and east, so it is the only macro that is turned, and it
stands at the west between the two rows. The top row of column banks and ``u_band_i`` are
mirrored about the horizontal axis so that their read ports face down. Along each row the
banks are also mirrored in turn about the vertical axis, so each channel between two
banks carries the side pins of one port only. Pins are placed by edge:
the channel stream on the west, the band on the east, the ring, ``slot_strobe``, clocks
and resets on the south and the scan ports on the north.

Macros keep 60 um channels between each other and keep-out halos around them, and sit
on the manufacturing grid and on the met4 and met5 track grids. Signals route on met1 to
met4. The power grid is met1 rails, vertical met4 straps and horizontal met5 straps, with
the block's supply pins on met5, the layer of the chip grid. The met4 straps stop at the
macro halos and the met5 straps cross the macros. An unturned macro has vertical met4
supply stripes, which the met5 straps cross and connect to by vias. The turned estimate
memory has horizontal stripes parallel to the met5 straps, so the grid script places a
met5 strap on each of its stripes. Static IR drop must stay within 3% of the supply on
each rail, with 4 mW taken for each macro accessed every cycle.

Ring domain
~~~~~~~~~~~

The ring node, its reset synchronizer and its side of the register handshake (532
cells, about 12,000 um2) are placed with the rest of the logic, west of the middle of
the die, and not beside their pins on the south edge. The strip under the lower banks
can hold them, but their handshake then has to climb to the register file through the
60 um channels between the lower banks, which already carry the banks' write-port nets.
The write data and address fan out from the ring side to every register of the file, so
about 75 nets with their buffer trees cross. A fence for the ring domain was tried in
six placements and eight global routes:

=================================================== ====================================
Fence and setting                                   Global route overflow, gcell edges
=================================================== ====================================
under the first lower bank and its east channel     3, in that channel's mouths
the same, met2 adjustment 0.25 in place of 0.30     1, at the second bank's corner
the same, met4 adjustment 0.05 in place of 0.10     1, the same edge
the same, channel widened to 80 um                  1,156, at the band accumulator, as the
                                                    lower banks moved east
ending at the first bank's east edge                2, at both banks' corners
under the middle lower bank                         539
under the first bank, leaving 60 um below it        478
under the lower band memory, with the ring pins     63, where the channel beside the
moved to 66% to 95% of the south edge               band memory meets the lane strip
=================================================== ====================================

Without the fence the same netlist routes with no overflow, so the fence was dropped.
The ring ports' routes then run up to about 2.2 mm to the ring node, which the 80 ns
ring period and the ring port budgets absorb, and the ring tree reaches the node from
its pin mid-way along the south edge. The figures of the ring domain in the final
layout are in Runs.


Power
-----

The block's power is judged on the bench's workload run, at the typical corner with
extracted parasitics, and must stay at or below 82 mW. Sign-off adds 4 mW for each of
the nine macros whatever their activity, so 36 mW is fixed by the macro count. The rest
follows the workload. The SRAM views charge the same energy for every edge at a port's
clock pin, with or without a chip select (9.59 pJ at a 256x32 port, 13.81 pJ at a
512x32 port), so a port clocked in every cycle draws 1.47 mW or 2.12 mW whatever its use.

Release 1.0 clocked every port and most macro interface registers in every cycle. The
tables below give the workload's figures of that release (run 007), written by
``make power-table`` from sign-off's instance power table and activity. Access is the
share of time that the port's chip select is active, and the saving is the port's power
times the share of cycles in which it is not accessed.

================== ==== ========== ================= ===========
Macro              Port Accessed   Power (mW)        Saving if
                                                     gated (mW)
================== ==== ========== ================= ===========
``u_chest``        0    0.7%       2.13              2.11
``u_chest``        1    0.7%       2.13              2.11
``u_band_i``       0    21.4%      2.13              1.68
``u_band_i``       1    20.6%      2.13              1.69
``u_band_q``       0    21.4%      2.13              1.68
``u_band_q``       1    20.6%      2.13              1.69
``u_colbank[0]``   0    8.7%       1.49              1.36
``u_colbank[0]``   1    77.2%      1.49              0.34
``u_colbank[1]``   0    8.7%       1.48              1.36
``u_colbank[1]``   1    72.8%      1.48              0.40
``u_colbank[2]``   0    8.7%       1.48              1.36
``u_colbank[2]``   1    68.5%      1.48              0.47
``u_colbank[3]``   0    8.7%       1.49              1.36
``u_colbank[3]``   1    64.1%      1.49              0.53
``u_colbank[4]``   0    5.8%       1.48              1.40
``u_colbank[4]``   1    48.5%      1.48              0.76
``u_colbank[5]``   0    5.8%       1.48              1.40
``u_colbank[5]``   1    45.6%      1.48              0.81
total                              30.62             22.51
================== ==== ========== ================= ===========

A register group's saving is its power times the share of cycles in which its enable
is off. The share is the measured on-time of the flag that becomes the enable. Groups
whose flip-flops already sat behind a gate (the lanes' datapath and holding entries,
the convolver, the stager buffers, the code registers and the output queue) are not
listed.

=========================== ====== ============================ ====== ======== =========
Group                       Flops  Enable                       Share  Power    Saving if
                                                                       (mW)     gated (mW)
=========================== ====== ============================ ====== ======== =========
macro port 0 address and    363    port 0 enable (a bank's      0.7%   1.21     1.09
data registers                     reads and writes, the other  to
                                   macros' writes)              21.4%
band stages B and R         154    valid in the stage before    21.4%  0.52     0.41
band stage W                74     valid in stage R             21.4%  0.26     0.21
band bypass words           137    valid in the word before     21.4%  0.46     0.36
band readout words          72     read-clear valid in stage R  2.3%   0.25     0.24
band block extremes stage   66     tracked valid in stage W     2.3%   0.23     0.22
band block extremes and     148    hit or restart of the block  2.3%   0.51     0.50
counts
band carrier table          44     table write                  0.01%  0.16     0.16
rounding registers          37     read valid                   2.3%   0.13     0.12
lane slot data, stages 2    240    sample in stages 1 to 4      46% to 0.88     0.33
to 5                                                            77%
macro port 1 read addresses 75     read enable                  0.7%   0.26     not taken
                                                                to 77%
band stage A                77     issue valid                  21.4%  0.26     not taken
sequencer                   279    many small enables                  1.02     not taken
lane valid, first and last  144    none, shift every cycle             0.54     not taken
=========================== ====== ============================ ====== ======== =========

Every valid flag of the band accumulator and the lanes stays on the free clock with its
reset, so a stage empties when the flag before it clears, and a gated word is read only
while its own flag is set. A gated word keeps its last value while its flag is clear,
and the bypass compares it with a read only under that flag, so the newest write still
wins. A column bank's port 0 serves both the convolver's writes and the stager's reads,
so its address register loads on either.

All listed gates were taken except the last four rows. The band memories' read enable
and the band's issue valid come from the issue choice, the longest control path of the
block (0.28 ns of setup slack in run 007), and a gate's latch closes at its own clock
pin, which lies higher in the tree than the registers, so these enables would miss the
gate's setup. The estimate memory shares its wrapper with the band memories, and the
banks' port 1 addresses (48 flip-flops) are read in 46% to 77% of the cycles, which
leaves under 0.1 mW to save.
The sequencer's registers change under a dozen different conditions, none shared by 16
or more flip-flops. The valid, first and last flags must shift in every cycle. The
macros' chip select and read capture flags are single registers clocked in every cycle.

Each new gate is a ``praxidike_clock_gate`` with ``scan_en`` on its test enable, like
the existing ones, so every gated flip-flop and every macro port is clocked in shift.
The design has no idle clock stop between slots. Outside a slot's work the lanes, the
convolver, the stager and the band stages are already held by their enables. What stays
clocked in every cycle is the sequencer, the input stage, the band's stage A, the read
addresses and the flags above, 1,039 flip-flops that drew 3.8 mW in run 011, most of
which must watch for the next strobe, beat or transfer. A stop of the whole clock
between slots would save a share of that alone.

SRAM port clocks
~~~~~~~~~~~~~~~~

Each macro port has its own gate between the core clock and the buffer at the port's
clock pin. Its enable is the port's registered chip select, inverted, which is the same
register that drives the macro's ``csb`` pin. The select is registered at the edge
before the access, so the enable has the whole cycle less the register's
clock-to-output and the gate's setup. The gate's clock arrives earlier than the
register's, which the timing of the gate's enable includes. The chip selects stay, and
the macro still samples them, so a port that is clocked behaves exactly as before. On
the layout of run 011 the least setup slack at a port gate's enable is 9.21 ns at ss.

The gate's latch holds the enable through the high phase of an enabled cycle, so the
macro sees both edges of that cycle: it samples the address and select at the rising
edge and drives its read data after the falling edge. The read capture register keeps
its own gate, enabled by the read-pending flag one cycle later, and takes the data at
the next rising edge as before, with at least 3.93 ns of setup slack at ss in run 011
(3.78 ns in release 1.0). The macro acts only at its clock edges, so a clock held low
after an access starts nothing, and its output holds the last read, which nothing
samples then.

The gate and the buffer at the pin lie between the tree and the macro's clock pin. The
tree builder balances the macro pin itself, their delay included, against the
registers. Up to release 1.2 the SRAMs were clocked so: in run 016 the SRAM clock pins
arrived within 0.13 ns of the registers at ff, and hold at the macro pins rested on
that balance and on the view's hold.

The ports are clocked early. After the tree is built,
flow/sram_clock.tcl walks up from each of the 18 port clock gates through the tree's
buffers and pairs of inverters, and moves the gate's clock pin to the lowest net of
the same polarity whose arrival at ss is 1.2 ns ahead of the gate's, counting 0.15 ns
for each buffer on the way; the root net itself is left alone, and where no net gives
1.2 ns the one that gives most is taken. The gate hangs on a clkbuf_4 beside that net's
sink nearest to the gate, where the net's wire already runs, and on clkbuf_16 repeaters
every 500 um from there to the gate, so the upper net takes one small load more. Nine
gates take the tree's first level and nine its third. In run 021 the SRAM clock pins
arrive 2.72 to 3.63 ns after the clock port at ss, 3.08 ns on average against the
registers' 4.08 ns, and 0.41 ns early on average at ff.

Hold into the macro pins gains that, which the simulated hold of the macros' input
registers needs (section Sizes and margins), and so does the half-cycle read: the
simulated read at ss keeps 1.62 ns where it kept 0.54 ns. Setup into the macro pins
loses it and keeps 8.46 ns at ss, and the enables of the port gates keep 8.47 ns. The one
path that the view does not show, the capture's hold past the precharge after the next
rising edge, keeps 0.66 ns at ff (``make sram-margins``). The early branches added 39
clock buffers and about 1.9 mW at the workload (75.16 mW in run 021 against 73.24 mW
in run 016).

Direct taps of the upper nets, or a single wire from their drivers, broke the clock
slew limit or loaded the tree so that hold between registers failed; run 020 gives the
variants tried.

Each gate takes the net of the tree's third level that gains most,
up to 3.0 ns ahead of its leaf, and a gate within 500 um of one that already has a
branch from the same net shares that branch, so nine branches serve the 18 gates.
Taken from the clock port's own net, which gains about 0.75 ns more at ss, the 18
branches crossed the channels between the lower banks and global routing overflowed
there (run 027).

Read capture clocks
~~~~~~~~~~~~~~~~~~~

With the macros' wires the read at ss ends after the macro's next rising edge (section
Sizes and margins), so each read capture register must sample later than the edge that
the macro sees, and before the macro's next precharge pulls ``dout`` low, at both
corners. The capture registers of a port sit behind a gate of their own, which clocks
nothing else. After the SRAM port clocks are moved, flow/sram_clock.tcl puts clkbuf_1
cells in series ahead of each capture gate, one at a time, and times the port with its
macro's simulated figures for that port, the same that ``make sram-margins`` takes. A
buffer stays only where it raises the lesser of the read margin at ss and the hold past
the precharge at ss, leaves 0.3 ns of hold past the precharge at ff, and leaves 0.15 ns
of setup on the capture registers' own paths at ss. The capture therefore stops near
the middle of the window at ss, or earlier where the fast corner bounds it. The
macro's edge at ss is read from the slow corner's arrival report, because a session
with both corners gives a pin's early arrival as a property at the fast corner only.

All bits of a port share one capture clock, so the window holds only if their data
paths are short and alike. The capture registers are therefore placed at the macro.
flow/capture_place.tcl puts each capture flip-flop beside its ``dout`` pin, just
outside the halo, before the scan chains are stitched, holds it there through global
placement and lets detailed placement legalize it. Left to the placer, the registers
followed their loads up to 1.5 mm from the macro, the repairs put up to three buffers on
a data net, and the bits of one port reached their registers up to 1 ns apart at ss, a
loss of as much from the window (run 029). In run 032 every capture register lies
within 30 um of its pin, or 103 um on the two ports next to the estimate memory, and no
data net has a buffer.

The band update's adder takes the captured words in the next cycle. Where a buffer
leaves it short, the gates of the registers that it reaches (the memory wrappers'
write data and the accumulator's written word) get a buffer each, and so on for up to
three steps, as long as every register so moved keeps 0.15 ns on its own paths.

The clock tree stage works on the placement's parasitics, from which the routed
margins differed by up to 0.3 ns (run 029). After detailed routing flow/capture_trim.tcl
extracts the layout at both corners and balances every port again on the routed wires.
A capture past the middle of its window at ss, or under 0.3 ns past the precharge at
ff, loses buffers, and one short of the middle gains them. Each step is timed by the
delay of the buffer ahead of the gate's own on the extraction, since a net that lost
or gained a pin times on wires extracted before the change. SRAM input pins under
0.07 ns of hold at the fast corner get a buf_1 each beside their register, which keeps
the 0.04 ns that ``make sram-margins`` holds. The changed cells are legalized with the
rest locked and their nets routed again, and the rounds repeat on a fresh extraction
until one changes nothing, three at most. Metal fill, which comes later, moves the
margins at ss by up to 0.025 ns.

The capture registers of a port follow one another in their scan chain
(flow/scan_stitch.tcl), so that only the first of them takes a shift path from an
earlier-clocked flop and needs hold padding for the delay. Without that the hold repair
added about 1,600 buffers more, and the layout ended at 51.2% of the core. A capture
register on ``scan_in`` would count as a port register, whose clock sign-off holds
within 0.5 ns of the port registers' mean, so where a group would start a chain the
first other flip-flop of the chain goes ahead of it. The buffers stand beside the
driver of the gate's clock, so that they keep out of the channels at the macros'
corners. New buffers go in ahead of the one at the gate, which drives the wire to the
gate and is sized up while the gate's clock pin sees more than 0.35 ns at ss, and the
gates that the delay is carried on to are treated the same.

In run 032 the clock tree stage put 179 buffers ahead of the 15 capture gates, 7 to 15
a gate, and the routed trim took 16 of them out and put two in over its first two
rounds, with six hold buffers at the SRAM inputs. Hold into the macro pins keeps
0.837 ns at ss and 0.072 ns at ff, against needs of 0.24 and 0.04 ns. The ECO takes out
capture buffers where the update's figures leave less than 0.32 ns past the precharge
at ff, 11 in run 032, and balances the rest again (section Sizes and margins).

Clock tree
~~~~~~~~~~

The core tree is built by the tree builder with a skew limit of 0.25 ns and a
non-default rule on its root nets, from the kit's clock buffers and clock inverters
alone. The table gives the tree builder's own figures at the slow corner for the trees
that were tried, and sign-off's workload power where the whole layout was built. The
first two rows share the placement of the final RTL, the last two the placement of the
RTL with the port gates alone, where the power is the timer's estimate at 10%
activity on the data nets.

=============================== ======= ======== ========== ========== ======= ==============
Tree                            Cells   Leaf     Levels     Latency    Skew    Power
                                        buffers             (ns)       (ps)
=============================== ======= ======== ========== ========== ======= ==============
every buffer and inverter of    1,178   686      12 to 16   4.10 to    141     74.96 mW
the library, as in release 1.0                              4.24
clock buffers and inverters     1,135   888      8 to 11    3.26 to    273     73.45 mW
(kept)                                                      3.53
plain buffers only              1,425   955      10 to 14   3.44 to    198     clock 2.2 mW
                                                            3.63               above the first
clusters of 32 within 100 um    1,723   1,341    11 to 15   4.54 to    449     clock as the
                                                            4.98               first
=============================== ======= ======== ========== ========== ======= ==============

With the whole library the tree builder took high-drive buffers (``bufbuf_16``) for a
hundred leaves and stacked levels to balance the gated branches, whose gates sit up to
1.2 ns of tree ahead of the last registers. The clock cells give a tree four levels
shallower and 0.7 ns faster, for 1.5 mW less, and spread the sinks wider, which the
tree builder accepts against its limit after its own reserve for routing. Plain buffers
alone were shallower too but drew more, and the wider clusters spread the sinks over
449 ps.

Sizes and margins
-----------------

============================= ============================== =============================
Quantity                      Value                          Derivation
============================= ============================== =============================
macro area                    2.00 mm2                       3 x 683.1 x 416.54 um +
                                                             6 x 479.78 x 397.5 um
standard-cell area            0.374 mm2                      31,000 synthesized cells at
                                                             six lanes
tap area                      0.048 mm2                      one tap every 28 um of row
core area                     5.03 mm2                       (2.00 + 0.374 + 0.048) / 0.48
core outline                  2,594.86 x 1,939.36 um         4:3, 5,641 sites by 713 rows
die outline                   2,615.10 x 1,961.12 um         core and 10 um margins
top row width                 2,435 um                       3 x 479.78 + 683.1 + two
                                                             60 um channels and a 192 um
                                                             channel to the band memory
lane strip                    about 1,560 x 810 um           between the bank rows, holds
                                                             lanes and stager (about
                                                             16,600 cells)
ECO change limit              about 1,800 instances          5% of about 36,000 placed
                                                             cells, taps not counted
banned-family ceiling         250 cells                      about 7 changes each, 1,750
                                                             at the ceiling
============================= ============================== =============================

Standard cells, taps and macros fill 48.1% of the core at the floorplan, and 50.1% after
placement with scan flops and repair buffers. The height is the tight dimension: the
turned estimate memory (683.1 um tall) and its two 60 um channels set the distance
between the bank rows, and the banks' write ports keep 150 to 190 um channels to the
north and south edges. Outside the macros the cells fill about 18% of the core on
average and about half of the lane strip, the densest region, so the ECO's upsizing has
room. Its limit is the number of changed instances.

Both macro types have a Liberty view at the typical corner only (TT, 1.8 V, 25 C). The
constraints time them at ss_100C_1v60 and ff_n40C_1v95 with that view, and derate their
own delays by the ratio of a transistor-level read at the corner to one at typical,
with the 5% of on-chip variation on top. The reads were simulated with the kit's
netlists of both macros as they are, at each corner's device models, supply and
temperature (``make sram-spice``, whose table is spice/sram_corners.rst). The read is
the delay from the clock's falling edge to each ``dout`` bit that rises. The bit lines
precharge after the next rising edge, and ``dout`` then falls, which the table gives as
the precharge:

================================== ========= ============ ============ ============ =========== ===========
Macro                              Arc       tt 1.80 V    ss 1.60 V    ff 1.95 V    ss/tt       ff/tt
                                             25 C, ns     100 C, ns    -40 C, ns
================================== ========= ============ ============ ============ =========== ===========
sky130_sram_1kbyte_1rw1r_32x256_8  read      1.78 - 2.24  2.52 - 3.27  1.38 - 1.80  1.42 - 1.47 0.77 - 0.80
sky130_sram_1kbyte_1rw1r_32x256_8  precharge 1.91 - 1.98  3.45 - 3.58  1.29 - 1.35  1.81        0.68
sky130_sram_2kbyte_1rw1r_32x512_8  read      1.91 - 2.35  2.72 - 3.52  1.52 - 1.89  1.42 - 1.51 0.79 - 0.81
sky130_sram_2kbyte_1rw1r_32x512_8  precharge 3.00 - 3.07  3.94 - 4.21  2.21 - 2.34  1.28 - 1.40 0.74 - 0.76
================================== ========= ============ ============ ============ =========== ===========

The late derate is the largest slow ratio of the read times 1.05, and the early derate
the smallest fast ratio times 0.95. Release 1.2 took them from the precharge arc by
mistake: 1.91 and 0.64 for the 32x256 macro, 1.48 and 0.70 for the 32x512. The 32x256
macro's read gives 1.55 and 0.72, which its derates cover, and they stay. The 32x512
macro's read gives 1.59 and 0.75: its late derate is 1.59 since release 1.3, and its
early derate of 0.70 covers 0.75. A first layout with 1.59 (run 018) needed a 20% slew
margin in design repair and ended over the own utilization check; release 1.3 keeps
the 10% margin and mends the routed layout's few nets over 0.48 ns by sizing their
drivers (flow/route_slew.tcl). The 10% used before any of this covered neither corner. The constraints hold one
derate for every corner, so a macro is timed as slow as at ss for setup and as fast as
at ff for hold wherever it is timed. The absolute figures stay the typical view's
scaled by these ratios, and sign-off marks every path through a macro as an estimate.

The transistor-level reads are far slower than the view: 1.78 to 2.24 ns against its
0.34 to 0.48 ns for the 32x256 macro at typical, 1.91 to 2.35 ns against 0.38 to 0.53 ns
for the 32x512. Sign-off times the view, so ``make sram-margins`` times every read path
again at ss_100C_1v60 with the slowest simulated read of its macro at ss, and the 5% of
variation, in place of the view's delay. In run 016 (release 1.2) the least such path
kept 0.54 ns, from a column bank, and 1.33 ns from a 32x512 macro. With the SRAM ports
clocked early (section SRAM port clocks), run 021 keeps 1.62 ns from a column bank
(3.43 ns simulated against 0.73 ns timed) and 1.87 ns from a 32x512 macro (3.69 ns
against 0.68 ns). These are estimates: the netlists have no layout parasitics, so the
real reads are slower still.

Run 026 extracted both macros from the kit's layout with their wire capacitance and
junction areas (``make sram-extract``), matched the extractions to the kit's netlists,
and ran the same read testbench on them (spice/sram_corners.rst). The kit's netlists
give the transistors no junction area and the nets no wire, so their bit lines carry
almost no capacitance, and with the wires the 32x256 macro reads in 4.31 to 5.04 ns at
tt and 6.75 to 7.92 ns at ss, about twice as slowly. At ss every bit that reads 1 rises
after the next rising edge, so the macro does not meet the half cycle at 76.8 MHz.
Taken into ``make sram-margins`` (7.919 ns for the 32x256 macro, and 8.52 ns for
the 32x512, its read without wires times the 32x256 macro's ratio, since its own runs
on the extraction would take about five hours), the read paths at ss fall to -3.266 ns
from a column bank and -3.388 ns from a 32x512 macro. The wires' slow-to-typical ratio
of the 32x256 read is 1.65 (1.73 with the variation), which its late derate of 1.91
covers, and its fast-to-typical ratio with wires is 0.76 to 0.81 (0.72 with the
variation), which its early derate of 0.64 covers. The 32x512 ratios with wires are not
measured, so the derates stay.

The data is valid at a capture register from the macro's falling edge plus the read
until the macro's next rising edge plus the precharge. With the wires and the 5% of
variation, that window at ss opens 1.80 ns after the macro's next rising edge and
closes 3.29 ns after it on the 32x256 macro's port 0 (the read of 7.919 ns less the
half period, and the fastest precharge with wires, 3.458 ns), and opens 1.54 ns and
closes 3.12 ns after it on port 1. The capture register's setup and hold, the 0.4 ns
of setup uncertainty and the variation of the clock paths between the macro and the
register must fit in it, and they fill most of it. The 32x512 macro's port 1 leaves
0.6 ns less (read 8.24 ns, precharge 3.281 ns). The flow clocks each capture later by
the port's share of that window (section Read capture clocks). With the capture there,
the read margin and the hold past the precharge at ss add up to -0.27 to +0.52 ns over
the 15 read ports (``make sram-margins``, run 032), and the sum falls by about 0.1 ns
for each ns of delay, since the variation grows with the clock paths. The column banks'
12 ports meet both at ss, with at least 0.004 ns. The three 32x512 ports cannot meet
both whatever the clocking, so the read at ss is a listed miss: in run 032 two of them
miss the read, by up to 0.176 ns, and all three the precharge at ss, by up to 0.201 ns.
At ff the wires slow the 32x256 macro's precharge from 1.29 to 1.66 ns (port 1) and
from 1.35 to 2.08 ns (port 0), and the captures keep 0.462 to 0.910 ns past it.

The ECO's extraction reads 8.718 ns on port 0 and precharges from 3.586 ns at ss, and
from 1.667 ns at ff. The ECO keeps 0.32 ns at ff by taking capture buffers out on the
column banks' port 0, so there its read margin at ss falls to -0.562 ns (run 032), and
the sums at ss are -0.98 to -0.15 ns. The 32x512 macro's figures are its own without
wires scaled by the 32x256 macro's ratio on the same port, or the 32x256 macro's own
where that is the earlier precharge, and are estimates like all of these. Its runs on
the extraction would take about five hours. A read followed by a write, which the
column banks' port 0 sees, is not simulated.

The late kit update raises the capacitance of met1 to met4, which the macros' wires
use as much as the block's, so it reaches their reads too. An extraction with the
update's capacitance gives the 32x256 macro's read at ss 8.718 ns, and the ECO
version's check (``make eco-sram-margins``) takes it, and on the ECO of run 032 the
read paths miss by up to 0.562 ns, and the captures the precharge at ss by up to
0.539 ns.

The view gives no precharge arc. ``dout`` changes after the rising edge that captures
it, at least 1.58 ns later at ff with the wires and the variation (32x256, port 1). No
path captures ``dout`` on a falling edge or over more than one cycle. ``make
sram-margins`` checks this hold on every read port at ss and at ff, with the fastest
simulated precharge of the macro's port at the corner times 0.95, from the earliest
rising edge at the macro's clock pin against the capture register's latest clock and
hold, and fails on a negative margin (runs/020-sram-early-clocks.rst and
runs/027-sram-read-window.rst).

The views' setup and hold values at the address and chip select are not derated, and
the simulations show the hold values to be far too small. The view gives -0.056 ns of
hold. The bisection of the 32x256 macro's input registers (spice/sram_corners.rst, five
rounds at tt and ss, four at ff) needs, at the address registers, 0.196 to 0.243 ns at
tt, 0.273 to 0.337 ns at ss and 0.158 to 0.196 ns at ff, and at the chip select 0.201
to 0.240 ns at tt, 0.272 to 0.336 ns at ss and 0.161 to 0.193 ns at ff, all within
19 ps. The 32x512 macro's bisection started within 0.2 ns of those figures and ran two
rounds at each corner. Its address, data and mask registers need at most 0.260 ns at
tt, 0.351 ns at ss and 0.214 ns at ff (within 16 ps), and its chip select at most
0.260 ns at tt, 0.350 ns at ss and 0.190 ns at ff (within 40 ps at tt and ss, 67 ps at
ff). The 32x256 macro's data and mask registers ran in bisections of their own, seeded
as the 32x512 macro's (three rounds at tt and ss, two at ff), and need at most 0.247 ns
at tt, 0.339 ns at ss and 0.198 ns at ff (within 16 ps). These are estimates without the
macros' wires, but they stand against the view.

Both modes' constraints check hold at the SRAM clock pins with 0.44 ns of uncertainty in
place of 0.05 ns: the 0.05 ns of the other registers, plus a need of 0.334 ns less the
view's -0.056 ns. The largest need at tt and ff is 0.260 ns (the 32x512 chip select and
mask at tt, upper ends; at ff at most 0.214 ns), which the 0.44 ns covers with 0.074 ns
to spare. At ss the largest is 0.351 ns (the 32x512 data registers). The 32x256 macro's
data and mask registers need less than that at every corner. Because a pin's own
uncertainty replaces its clock's for setup too, the constraints give the SRAM clock pins
the 0.4 ns of setup uncertainty again.

With the uncertainty alone the hold repairs took 2,238 buffers and 51.06% of the core,
over the own check's 51% (run 020). The SRAM ports are clocked early instead (section
SRAM port clocks): on the layout of run 021 hold into the SRAM pins keeps 0.071 ns at ff
with the 0.44 ns, and 0.831 ns at ss, with 697 hold buffers in the whole block. The
least path at both corners ends on a column bank's data pin (a 32x256 macro), whose
simulated need at ff is 0.196 ns: against that need, in place of the view's -0.056 ns
and the 0.44 ns, it keeps 0.259 ns (run 025).

The macros' wires also delay the clock net of their input registers: on the
extractions by up to 0.125 ns at ss and 0.055 ns at ff, which adds to the need at
the pins, since the data pins reach the registers through short wires. The resistance,
which the extraction leaves out, adds at most the clock net's lumped resistance times
its capacitance, 0.098 ns. ``make sram-margins`` therefore holds 0.24 ns more than the
0.44 ns at ss (0.351 + 0.125 + 0.098 + 0.056 + 0.05 - 0.44) and 0.04 ns at ff
(0.214 + 0.055 + 0.098 + 0.056 + 0.05 - 0.44), rounded up. The routed trim pads the
pins that the extraction puts under 0.07 ns at ff (section Read capture clocks). In run
032 the frozen version keeps 0.837 ns at ss and 0.072 ns at ff, and the ECO version
1.040 and 0.135 ns.

The late kit update bans the dlygate4sd, dlymetal6s and clkdlybuf4s families and the
drive-1 a2111oi, o2111ai and a41oi cells, and raises wire capacitance on met1 to met4.
The ECO may change under 5% of the instances, about 1,800. Replacing one delay cell with
plain buffers for the same hold delay at the fast corner takes about six buffers, about
seven changed instances with the removed cell, so about 280 delay cells would use the
whole change limit before any repair for the higher wire capacitance. The frozen
netlist therefore holds at most 250 cells of the banned families, and every run records
the count. A banned drive-1 logic cell is replaced one for one, but even 250 delay cells
would take about 1,750 changes and leave about 50 for the repair. Synthesis and every
repair of the frozen flow therefore bar the banned cells altogether, so hold is repaired
with plain buffers and the count is zero.


Size and lanes
--------------

The lanes dominate the size, and ``LANES`` may be set from 4 to 6 to come nearest to
38,000 cells. Extra lanes are real parallelism that shortens the slot. Every lane brings
its own column bank, so five or six lanes mean eight or nine macros, and the floorplan
and outline are then redone.

The first synthesis, at four lanes, gave 25,613 cells, well under the planned 38,000.
A lane came to about 2,260 cells against the planned 5,000, because its multipliers
are 12 by 12 bits and its accumulators are shared between the main and off-diagonal
slots. Five lanes give about 28,300 cells and six give 31,042, so ``LANES`` is set to 6,
the count nearest to 38,000. The block then has nine macros: the estimate memory, the
two band memories and six column banks.

=============================== ============== ============== ==============
Unit                            Planned cells  4 lanes        6 lanes
=============================== ============== ============== ==============
input stage and sequencer       1,500          1,247          1,308
convolver                       4,000          3,979          4,031
registers, ring and crossings   3,800          2,893          2,907
stager                          3,500          2,871          3,039
lanes                           20,000         9,033          13,590
band accumulator                2,500          2,452          2,653
output stage                    2,000          1,287          1,304
memory wrappers                                755            986
reset, clock gates, control     700            1,096          1,224
total                           38,000         25,613         31,042
=============================== ============== ============== ==============

The counts are synthesized cells with every register kept, before scan, taps and
repair. At six lanes the slot at K = 16 needs 8 x 1,650 lane cycles per carrier
instead of 8 x 2,200.


RTL freeze
----------

The RTL is frozen at commit eb3f37d. The first full sign-off of the routed design found
nothing that needed an RTL change. From the freeze on, an RTL change needs a reason from
a report, a review finding or a failing test.

The outline is fixed with it, from the synthesized area of the frozen RTL:

============================== ==================================================
Quantity                       Value
============================== ==================================================
standard cells, synthesized    372,307 um2 (30,743 cells, no scan)
standard cells, placed         484,217 um2 (with scan flip-flops and repair)
standard cells, final          509,424 um2 (with the clock trees and hold buffers)
taps                           47,662 um2
macros                         1,997,891 um2
core                           2,594.86 x 1,939.36 um (48.05% with the synthesized
                               cells, 50.77% with the final ones)
die                            2,615.10 x 1,961.12 um
============================== ==================================================
