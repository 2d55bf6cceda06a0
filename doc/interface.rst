Praxidike-SMG interface
=======================

The block takes channel estimates on an AXI4-Stream slave on the west edge and sends the
band of each carrier on an AXI4-Stream master on the east edge. A slot strobe from the
timing unit frames the slots. Codes and user counts arrive over the register ring, which
runs on its own clock. Every output is driven straight from a flop. The arithmetic that
defines the band values, and the reasons for the rules below, are given in the plan.


Ports
-----

=============== ==== ===== ========= ===== ===================================
Port            Dir  Width Clock     Edge  Budget
=============== ==== ===== ========= ===== ===================================
core_clk        in   1               south 13.0208 ns period
core_rst_n      in   1               south asynchronous, active low
ring_clk        in   1               south 80 ns period, asynchronous
ring_rst_n      in   1               south asynchronous, active low
chan_tvalid     in   1     core_clk  west  input 5.2 ns
chan_tready     out  1     core_clk  west  output 5.2 ns
chan_tdata      in   24    core_clk  west  input 5.2 ns
chan_tuser      in   4     core_clk  west  input 5.2 ns
chan_tlast      in   1     core_clk  west  input 5.2 ns
band_tvalid     out  1     core_clk  east  output 6.5 ns
band_tready     in   1     core_clk  east  input 6.5 ns
band_tdata      out  32    core_clk  east  output 6.5 ns
band_tuser      out  3     core_clk  east  output 6.5 ns
band_tlast      out  1     core_clk  east  output 6.5 ns
slot_strobe     in   1     core_clk  south input 5.2 ns
ring_in_data    in   8     ring_clk  south input 32 ns (40% of the period)
ring_in_valid   in   1     ring_clk  south input 32 ns
ring_in_frame   in   1     ring_clk  south input 32 ns
ring_out_data   out  8     ring_clk  south output 32 ns
ring_out_valid  out  1     ring_clk  south output 32 ns
ring_out_frame  out  1     ring_clk  south output 32 ns
scan_en         in   1               north static, 0 in func and 1 in shift
scan_mode       in   1               north static, 0 in func and 1 in shift
scan_in         in   8               north shift only, 20 ns
scan_out        out  8               north shift only, 20 ns
=============== ==== ===== ========= ===== ===================================

The budgets are the external input and output delays in the func mode. The minimum input
delay is 0.2 ns on every port. In the shift mode both clocks run at 50 ns and every timed
port has 40% of the period, 20 ns. Inputs are driven by ``sky130_fd_sc_hd__buf_2``, and
outputs see 20 fF, except the band outputs, which see 50 fF. ``scan_en`` is also the test
enable of every clock gate, and ``scan_mode`` = 1 makes both resets act straight from
their ports. ``scan_out`` is low until the scan chains are stitched. Outside a reset, ``ring_clk`` may
stop while no frame is open and no transfer is in flight.


Channel estimate stream
-----------------------

The estimator sends one block per (carrier, antenna) and slot. A block is 16 beats, taps
0 to 15 in order. A beat is transferred at a rising edge of ``core_clk`` at which
``chan_tvalid`` and ``chan_tready`` are both 1.

=================== =======================================================
Field               Meaning
=================== =======================================================
chan_tdata[23:12]   tap I, 12-bit two's complement
chan_tdata[11:0]    tap Q, 12-bit two's complement
chan_tuser[3]       carrier, read on the first beat of a block only
chan_tuser[2:0]     antenna, read on the first beat of a block only
chan_tlast          1 on beat 16, 0 on every other beat
=================== =======================================================

The estimator must follow the AXI4-Stream rules. Once ``chan_tvalid`` is 1 it stays 1,
with ``chan_tdata``, ``chan_tuser`` and ``chan_tlast`` stable, until the beat is
transferred, and ``chan_tvalid`` never waits for ``chan_tready``. A block boundary is the
point before the first beat of a block. A block is complete when its 16th beat, with
``chan_tlast`` = 1, is transferred, and it waits from then until the lanes start its
antenna.

Pacing
~~~~~~

``chan_tready`` is a registered output. It is 0 while the core is in reset and 1 inside
a block. At a block boundary it is 0 while either condition holds:

* a complete block of the carrier in process is waiting, or
* the carrier in process has all eight blocks complete and any complete block, of
  either carrier and from any window, is waiting.

Otherwise it is 1 at a block boundary. In an opened window it is also 0 for one cycle at
a block boundary at the second edge after its strobe, if the window before was opened
too, and for one cycle when the lanes finish a carrier. When the block presented at a
boundary will be discarded (before the first strobe, in a window that was not opened, or
late), ``chan_tready`` is 1 for it whatever the conditions say, so such blocks are taken
without pacing. A repeated block is recognised only from its first beat, so it is paced
like any other block and then dropped. A block whose completion makes a condition true
gives ``chan_tready`` = 0 from the next edge, so no first beat follows it. Other changes
show on ``chan_tready`` one cycle later, because the output is registered.

The carrier in process is the carrier whose first block completed first. Its antennas are
processed in the order in which they complete, whether or not the carrier is complete
yet. After the lanes have finished its eighth antenna, the next carrier in process is the
one whose earliest waiting block completed first, which puts an older window first.

The last band beat of a slot leaves within 7,000 cycles of its last tap when the slot's
last block belongs to the carrier processed second, as it does when the slot is sent
carrier by carrier or alternating between the carriers. When it belongs to the carrier
processed first, all of the other carrier follows it, and the tail is up to ten antennas
of lane time and about 700 cycles (the plan, Throughput and latency).

Slot windows
~~~~~~~~~~~~

``slot_strobe`` is a one-cycle pulse. The strobe cycle is the cycle at whose closing edge
``slot_strobe`` = 1 is sampled. Strobe N closes window N-1 and opens window N on the
estimate buffer that the last opened window did not use, and copies the shadow code set
into that buffer's active set. If that buffer is still in use, because the lanes have not
finished a carrier of its last window and it has not been abandoned, window N is not
opened and the code set is not copied. A carrier's readout does not hold its buffer. The
lanes finish a carrier within 15 ceil(K/L) cycles of its first band beat, where L is the
number of lanes, so a strobe sampled 60 or more cycles after the first band beat of the
last carrier of that window is valid finds the buffer free. Strobes may come at any
distance of two or more cycles. The first strobe and the close of a window that was not
opened abandon no carrier.

The estimator must present every block of slot N before strobe N+1, and none of slot N+1
before the cycle after strobe N+1. A block belongs to the window that was open when its
first beat was transferred, or when ``chan_tvalid`` was first 1 for it at a block
boundary, whichever came first. A block whose first beat is transferred or presented in
the strobe cycle therefore belongs to the closing window. A block whose 16th beat is
transferred in or before the strobe cycle completes in the closing window.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Block
     - Outcome
     - Status bit
   * - 16 beats, new (carrier, antenna), open window
     - stored and processed
     - none
   * - before the first strobe after core reset
     - accepted and discarded
     - none
   * - in a window that was not opened
     - accepted and discarded
     - none (the strobe sets WINDOW_SKIPPED)
   * - belongs to the closing window and completes after the strobe (late)
     - accepted and discarded, beats after the strobe not written
     - LATE_BLOCK
   * - ``chan_tlast`` before beat 16
     - dropped, the next beat starts a block
     - BAD_LENGTH
   * - no ``chan_tlast`` on beat 16
     - dropped, beats discarded up to and including the next ``chan_tlast``
     - BAD_LENGTH
   * - (carrier, antenna) already complete in this window
     - accepted and discarded, not written
     - REPEATED
   * - any block of a carrier that has fewer than eight complete blocks when its window
       closes
     - carrier abandoned, its blocks and all work on it discarded, no band beats
     - ABANDONED

After core reset the input starts at a block boundary and applies the length rules to
every beat, but discards every block and sets no status bit until the first strobe. A
block in progress at the first strobe is completed and discarded without a status bit
other than BAD_LENGTH.

A block sets at most one status bit: BAD_LENGTH if it is dropped for its length, also for
a block begun before the first strobe whose fault is found after it, otherwise
LATE_BLOCK if it is late from an opened window, otherwise REPEATED.
A carrier with no block at all in a window is abandoned like any carrier with fewer than
eight.


Band stream
-----------

For each processed carrier the block sends the exponent of the main block, the main
elements, the exponent of the off-diagonal block and the off-diagonal elements,
K(K+1)/2 + K*K + 2 beats in all (394 at K = 16). K is the user count of the carrier in
the active code set of its estimate buffer. Carriers leave in processing order.

================= ========================== ============================ ===================
Beat              band_tdata                 band_tuser                   band_tlast
================= ========================== ============================ ===================
main exponent     {27'b0, s[4:0]}            {carrier, 1'b0, 1'b1}        0
main element      {I[15:0], Q[15:0]}         {carrier, 1'b0, 1'b0}        1 on the last only
off exponent      {27'b0, s[4:0]}            {carrier, 1'b1, 1'b1}        0
off element       {I[15:0], Q[15:0]}         {carrier, 1'b1, 1'b0}        1 on the last only
================= ========================== ============================ ===================

Main elements (i, j) leave for i = 0..K-1 and, within each i, j = i..K-1. Off-diagonal
elements (i, j) leave for i = 0..K-1 and j = 0..K-1, j fastest. Each I and Q is the
16-bit two's complement mantissa rne(x / 2^s) of the 32-bit sum x, with the block's
exponent s, as defined in the plan (Arithmetic).

``band_tvalid`` is registered. Once it is 1 it stays 1, with ``band_tdata``,
``band_tuser`` and ``band_tlast`` stable, until a rising edge at which ``band_tready`` is
1. The block may leave idle cycles between beats. ``band_tready`` low stalls the readout,
and through it the next carrier's updates and the lanes, but never loses or reorders a
beat.


Register ring
-------------

A byte is taken at a rising edge of ``ring_clk`` at which ``ring_in_valid`` is 1.
``ring_in_frame`` is 1 on byte 0 of a frame, and cycles with ``ring_in_valid`` = 0 may
fall between the bytes of a frame. A frame is seven bytes.

==== ============================== =========================== ==========================
Byte Content                        Forwarded, addressed frame  Forwarded, other frame
==== ============================== =========================== ==========================
B0   hop count, 0 addresses this    B0 - 1 modulo 256           B0 - 1 modulo 256
     node
B1   command, bit 7 = 1 write,      bit 0 replaced by BUSY      unchanged
     0 read
B2   register address               unchanged                   unchanged
B3   data[31:24]                    read: read-data[31:24],     unchanged
                                    write: unchanged
B4   data[23:16]                    as B3                       unchanged
B5   data[15:8]                     as B3                       unchanged
B6   data[7:0]                      as B3                       unchanged
==== ============================== =========================== ==========================

A byte on the ring inputs in one ring cycle leaves on ``ring_out_data`` in the next
cycle, with ``ring_out_valid`` = 1 and ``ring_out_frame`` copied. A cycle without a valid
input byte gives ``ring_out_valid``, ``ring_out_frame`` and ``ring_out_data`` = 0 in the
next cycle.
Bytes taken outside a frame, after B6 or before the first frame byte, are forwarded
unchanged and cause no action. A byte with ``ring_in_frame`` = 1 before B6
ends the old frame and starts a new one. A write is then not launched, and a read that
was launched at B2 still completes.

Transfers
~~~~~~~~~

An addressed read is launched when B2 is taken and an addressed write when B6 is taken,
if no transfer is in flight. Otherwise the frame is dropped and counted in DROPS[15:8].
A transfer launched while the ring side sees the core in reset is dropped and counted in
DROPS[7:0]. Every write is launched as a transfer to the core, which ignores writes to
read-only and unmapped addresses. Every read except a read of DROPS is a transfer to the
core. A read of DROPS is served in the ring domain and completes in the cycle it is
launched, whether or not the ring side sees the core in reset.

Reads are posted. B3 to B6 of an addressed read frame carry the read-data register as it
was when B2 was taken, which is the result of the last completed read (0 after ring
reset). The read launched by a frame loads the read-data register when it completes, so
the next read frame returns it. A dropped read leaves the read-data register unchanged.
An addressed write frame leaves with its data unchanged.

A transfer is in flight from the edge that takes its launching byte until the ring side
has seen the core's acknowledge fall. The write or read reaches the core within about
three ring cycles, and the transfer is idle again at most eight ring cycles after its
launching byte. Launching bytes eight or more ring cycles apart never meet a transfer in
flight. The acknowledge must cross into the ring domain twice, rising and falling,
through a two-flop synchronizer, so a transfer stays in flight for at least four ring
edges. A read frame sent straight after a write frame has its B2 three ring cycles after
the write's B6 and is therefore always dropped. BUSY in B1 reports whether a transfer was in
flight when B1 was taken. It is a hint, because the drop is decided at the launching
byte, and DROPS gives the exact count.


Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Unmapped addresses
read 0 and ignore writes. Shadow registers read back the shadow value, not the active
set.

============= ======== ======= =============== ===============================================
Address       Name     Access  Reset value     Contents
============= ======== ======= =============== ===============================================
0x00          ID       R       0x50534D47      block identifier
0x01          STATUS   R, W1C  0 (core reset)  status bits below
0x02          DROPS    R       0 (ring reset)  [7:0] transfers dropped by a core reset,
                                               [15:8] frames dropped busy, each saturating
                                               at 255
0x03          USERS    RW      0 (core reset)  [3:0] K0 - 1, [11:8] K1 - 1
0x04          SCRAM0   RW      0 (core reset)  carrier 0, chip q at [2q+1:2q], value s
                                               meaning j^s
0x05          SCRAM1   RW      0 (core reset)  carrier 1, as SCRAM0
0x10 + w      CHAN0    RW      0 (core reset)  carrier 0, w = 0..7, user 2w at [15:0], user
                                               2w+1 at [31:16], bit q = 1 negates chip q
0x18 + w      CHAN1    RW      0 (core reset)  carrier 1, as CHAN0
============= ======== ======= =============== ===============================================

USERS, SCRAM and CHAN form the shadow code set. Their reset values give one user per
carrier with every chip +1. A ring reset does not change them or STATUS.

==== =============== ===========================================================
Bit  Name            Set when
==== =============== ===========================================================
0    ABANDONED       a carrier is abandoned at the close of its window
1    BAD_LENGTH      a block is dropped for its length
2    REPEATED        a block repeats a complete (carrier, antenna) of its window
3    LATE_BLOCK      a block of the closing window completes after the strobe
4    WINDOW_SKIPPED  a strobe does not open its window
5    SYNCED          a strobe has been seen since core reset (read only)
==== =============== ===========================================================

Bits 0 to 4 are sticky. They are set by the core and cleared by writing 1, and writing 0
leaves them as they are. SYNCED is cleared only by core reset.


Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop
synchronizer in their own clock domain. Each must be held low for at least 320 ns (four
ring periods, 25 core cycles), alone or together.

======================= ========================================= =========================================
                        core_rst_n                                ring_rst_n
======================= ========================================= =========================================
resets                  the core domain, including the shadow     the ring node with its frame decoding,
                        and active code sets and STATUS           read-data register, DROPS and its side
                                                                  of the handshake
ports in reset          ``chan_tready`` = 0, ``band_tvalid`` = 0, ``ring_out_valid``, ``ring_out_frame``
                        ``band_tdata``, ``band_tuser`` and        and ``ring_out_data`` = 0
                        ``band_tlast`` = 0
other domain            the ring side sees the core down, keeps   the core keeps every register, and its
                        its request low, and drops and counts     side of the handshake returns to idle
                        in DROPS[7:0] a pending transfer and      by itself
                        every transfer launched meanwhile
after release           the band memories are cleared (512        no frame is open
                        cycles) before the first update, and
                        the input discards until the first strobe
======================= ========================================= =========================================

After release ``band_tdata``, ``band_tuser`` and ``band_tlast`` stay 0 until the first band
beat.

A transfer dropped by a core reset is never replayed. A ring reset during a write lets the
write take effect once with its full data or not at all, depending on whether the core
had seen the request. A read in flight at a ring reset is lost.

First access after release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core leaves reset at the second rising edge of ``core_clk`` after ``core_rst_n``
rises, or the third when the release falls close to an edge. Inputs sampled at or before
that edge are ignored. A beat is not transferred, because ``chan_tready`` is still 0, and
a strobe opens no window and does not set SYNCED. ``chan_tready`` rises at the next edge,
and a strobe sampled there is taken. The ring side sees the core up two or three ring
edges after ``core_rst_n`` rises, and a transfer launched before that is dropped and
counted in DROPS[7:0].

The ring node leaves reset at the second rising edge of ``ring_clk`` after ``ring_rst_n``
rises, or the third. A byte sampled at or before that edge is lost, neither forwarded nor
acted on.
The first frame after release must begin with a byte that has ``ring_in_frame`` = 1.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource.
d is the number of core cycles between the starts of two band operations on one element.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - UPDATE after UPDATE of one element, d = 1, 2 or 3
     - the second adds onto the first's result, taken from the bypass, the newest of up
       to three matches
   * - UPDATE after READCLEAR or CLEAR of one element, d = 1, 2 or 3
     - the update adds onto zero from the bypass
   * - READCLEAR after UPDATE of one element, d = 1, 2 or 3
     - the readout returns the updated sum from the bypass
   * - any of these at d = 3
     - the read meets the write on the same edge and the macro leaves the read
       undefined, so the bypass value is used and the read data are ignored
   * - any of these at d >= 4
     - the macro returns the written word
   * - UPDATE of the next carrier against the readout of the carrier before
     - the update waits until the readout has passed its element, and the lanes stall
       meanwhile
   * - UPDATE against the clear after core reset or after an abandoned carrier
     - the update waits until all 512 words are cleared
   * - partials of one slot
     - different elements, started one a cycle, order free
   * - convolver write against stager load on a column bank's port 0
     - the stager wins and the convolver waits one cycle (they address different
       halves)
   * - lane read on port 1 against convolver write on port 0 of a column bank
     - never the same word, because the lane reads the current half and the convolver
       writes the next
   * - input write against convolver read in the estimate memory
     - never the same word, as shown below the table
   * - ring write to a code register against the commit at a strobe, same core cycle
     - the commit copies the old shadow value and the write lands in the shadow, taking
       effect at the next commit
   * - commit at a strobe against running work
     - the commit can meet the readout of that buffer's last carrier, which keeps the
       user count it started with
   * - status bit set against a write of 1 to it, same core cycle
     - the bit is set, so no event is lost
   * - two status events in one cycle
     - both bits are set
   * - ring read of STATUS against a set in the same cycle
     - the read returns the value before that edge, and the set shows on the next read
   * - ring frame against a transfer in flight
     - the frame is dropped and counted in DROPS[15:8]
   * - block presented while paced, against the strobe
     - the block belongs to the closing window and is discarded (late), and
       ``chan_tready`` rises for it

The input stage writes a block into the buffer of the open window at the word of its
(carrier, antenna, tap). The convolver reads only complete blocks. A complete block is
never written again in its window, because a repeat is discarded unwritten, and the next
window writes the other buffer. A window whose buffer still holds work in progress is not
opened, and a late block writes no beat after the strobe. The beats of a block written
before it was dropped lie in words that belong to no complete block, and they are
overwritten by the next block of that (carrier, antenna). So input writes and convolver
reads are always on different buffers or different blocks.
