Wold-SISO interface
===================

The block has three streaming ports on ``clk`` (samples in, a priori in,
extrinsic out), an AHB-Lite subordinate on ``hclk``, and scan. The arithmetic
and the schedule behind these ports are in the specification
(``specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns (1.000 ns from release 2.0 on)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``smp_valid``
     - in
     - 1
     - clk
     - sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - clk
     - sample beat taken when both are high
   * - ``smp_data``
     - in
     - 64
     - clk
     - step k of subblock t in bits 8 t + 7 to 8 t
   * - ``apr_valid``
     - in
     - 1
     - clk
     - a priori beat valid
   * - ``apr_ready``
     - out
     - 1
     - clk
     - a priori beat taken when both are high
   * - ``apr_slot``
     - in
     - 1
     - clk
     - slot that the beat is for
   * - ``apr_data``
     - in
     - 48
     - clk
     - LLR of step k of subblock t in bits 6 t + 5 to 6 t
   * - ``ext_valid``
     - out
     - 1
     - clk
     - extrinsic beat valid
   * - ``ext_ready``
     - in
     - 1
     - clk
     - extrinsic beat taken when both are high, low stalls the detector
   * - ``ext_slot``
     - out
     - 1
     - clk
     - slot of the beat's frame
   * - ``ext_pass``
     - out
     - 2
     - clk
     - pass of the beat, 1 to 3
   * - ``ext_data``
     - out
     - 48
     - clk
     - extrinsic LLR of step k of subblock t in bits 6 t + 5 to 6 t
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48, 48
     - shift
     - chains 0 to 39 are tile t chain c at 5 t + c, chains 40 to 46 are the
       top's ``clk`` chains, chain 47 is the ``hclk`` chain

Streaming ports
---------------

All three streaming ports follow the valid/ready rule. A beat is taken at a
rising edge of ``clk`` at which both are high. A sender holds a valid beat
stable until it is taken. Every input is registered at the south edge, and
every output comes straight from a register.

Samples
~~~~~~~

A frame is 512 beats in step order. Frames go to slots 0, 1, 0, ... counted
from the end of the core reset. ``smp_ready`` is high while the slot of the
next frame is empty or loading and the core is out of reset. It falls after the
512th beat of a frame and stays low until the slot of the following frame is
empty. When that slot is already empty, ``smp_ready`` stays high. There is no
frame marker. Without a stall, the sample port opens for a slot the tile's
latency plus 3 cycles before the last extrinsic beat of the slot's pass 3
(2 W + 11 in 3.0).

A priori
~~~~~~~~

A slot waits for a priori after its pass 1 and its pass 2 have read their last
step. ``apr_ready`` is high while some slot waits for a priori and has taken
fewer than 512 beats. When both slots wait, the beats go to the slot that began
waiting first. A beat whose ``apr_slot`` names the other slot is taken and
dropped, and sets ERROR.APR_SLOT. The next pass of a slot is ready when its
512th a priori beat has been taken. Without a stall, the a priori port opens
for a slot the tile's latency plus 5 cycles before the last extrinsic beat of
its pass 1 or 2 (2 W + 13 in 3.0).

Extrinsic output
~~~~~~~~~~~~~~~~

Each pass gives 512 beats in step order, tagged with ``ext_slot`` and
``ext_pass``. Passes come out in the order in which they ran.

- ``ext_ready`` low stalls the detector within four cycles (see the
  specification). The beats made meanwhile wait in the output FIFO, and none is
  lost, repeated or reordered.
- ``ext_ready`` must not wait for ``ext_valid``. The detector makes no beat
  while ``ext_ready`` is low, so a decoder that waits for a beat before it
  raises ``ext_ready`` would never see one. When a beat does exist, it is shown
  on the port whether ``ext_ready`` is high or low.

Outcome where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - sample beat for a slot that still runs its frame
     - ``smp_ready`` stays low until the slot is empty
   * - a priori beat while no slot waits for a priori
     - ``apr_ready`` is low and nothing is taken
   * - a priori beat for the slot that does not wait, or waits second
     - taken and dropped, ERROR.APR_SLOT is set
   * - both slots have a ready pass
     - the slot that did not run last goes first. After a core reset, slot 1
       counts as the slot that ran last
   * - ``ext_ready`` low at any phase (mid-window, window or pass seam, drain)
     - the detector holds within four cycles and resumes bit-exact
   * - sample or a priori beats while ``ext_ready`` is low
     - taken as usual, the memory writes do not wait for the output
   * - table commit while the slot runs a frame
     - the running frame keeps its table, the next frame of the slot takes
       the new one
   * - table commit while that table's crossing is busy
     - remembered, and carried out when the crossing is idle again
   * - AHB write to a table register after its commit
     - changes the register only, the commit carries the value at commit time
   * - AHB access during a core reset
     - completes as usual
   * - beats during a core reset
     - no port takes a beat, ``ext_valid`` is low
   * - core reset in the middle of a frame
     - the partial frame and all a priori are dropped, the next beat taken is
       beat 0 of a frame for slot 0
   * - fabric reset during a table crossing
     - the core takes the committed data unchanged, or does not take it

Registers
---------

The register file sits on ``hclk``. Accesses are 32-bit words (``ahb_hsize`` =
2) at addresses that are multiples of 4. Reads and writes take no wait state.
A non-word size, a misaligned address or an address not in the table below
gets the two-cycle ERROR response and changes nothing. Writes to read-only
registers are ignored with OKAY. IDLE and BUSY transfers get OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - STATUS
     - RO
     - 0
     - [2:0] slot 0 state, [6:4] slot 1 state, [8] table 0 commit busy,
       [9] table 1 commit busy, [10] core has its tables
   * - 0x004
     - COMMIT
     - WO, reads 0
     - 0
     - writing 1 to [0] or [1] commits table 0 or 1 with its scale
   * - 0x008
     - ERROR
     - W1C
     - 0
     - [0] APR_SLOT, an a priori beat named the wrong slot,
       [1] STALL_LATE, a stall took more than four cycles
   * - 0x00C
     - STALL_MAX
     - RO
     - 0
     - [3:0] largest stall latency in cycles since the core reset,
       saturating at 15
   * - 0x010
     - ID
     - RO
     - 0x0000_0201
     - [7:0] minor (1) and [15:8] major (2) number of the function
       version, releases 2.1 and 2.2 only
   * - 0x040 + 4 w, w = 0 to 4
     - TABLE0_w
     - RW
     - 0
     - table 0 bits [32 w + 31 : 32 w], word 4 holds bits [139:128] in [11:0]
       and the scale n in [14:12]
   * - 0x060 + 4 w, w = 0 to 4
     - TABLE1_w
     - RW
     - 0
     - table 1 as table 0

Unused bits read 0. Slot state codes are those of the specification. STATUS,
STALL_MAX and ERROR come over the status crossing, so they lag the core by at
most 14 ``hclk`` cycles. STATUS[9:8] are fabric-side bits and do not lag.
After a fabric reset these registers read 0 until the first status word. That
first word is the one the core held when the fabric reset began, so it can
show the state and error events of that moment, and the next word is current.
While the core is in reset, they keep the last word from before it.

ID is a constant of the fabric side and exists from release 2.1 on. It names
the function version, that is the register map and the arithmetic, and not the
release: releases 2.1 and 2.2 compute the same values and both read
0x0000_0201. As a read-only register it ignores a write with OKAY, and like
every register it answers a non-word or misaligned access (0x011 to 0x013)
with ERROR. In releases 1.0, 1.1 and 2.0 address 0x010 is unmapped and answers
ERROR, so a read of ID tells software which function it runs on, and with it
the extrinsic rounding. Release 3.0 computes the 2.0 function and answers
ERROR at 0x010 too. The latency of a release is given below.

Commit
~~~~~~

A write of 1 to COMMIT[s] copies TABLE s and its scale into the crossing's
holding register and sends it to the core, where it becomes slot s's pending
table. STATUS[8 + s] is high from the write until the core has acknowledged.
Slot s takes its pending table when it starts pass 1 of its next frame. A
commit written while its crossing is busy is remembered with the TABLE value
of that write, and starts when the crossing is idle again. A later commit
before that start replaces it.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n``
     - clears the core, empties both slots and the output FIFO, drops the
       active and pending tables, and keeps AHB working. After release the
       core waits for eight ``hclk`` edges and then asks for both tables in
       every status word until both have arrived. The fabric side answers
       each such word with a commit of both TABLE registers, and STATUS[10]
       stays low until the tables have arrived. An error event less than 32
       ``clk`` cycles before ``rst_n`` falls can be lost.
   * - ``hresetn``
     - clears the registers, ERROR and the fabric side of each crossing, and
       holds ``ahb_hreadyout`` high and ``ahb_hresp`` low from its fall. The
       core keeps its tables and runs on. A commit in flight either arrives
       unchanged or not at all. For three ``hclk`` cycles after release the
       fabric side takes no status word and starts no table crossing.

Releases
--------

The ports and registers above hold for every release, with the differences
below. Release 1.0 gives extrinsic LLRs from -32 to 31, and every later
release clips them at -31. Releases 2.0 to 3.0 run ``clk`` at 1.000 ns. The
latency is that of a step at a tile's inputs to its extrinsic beat at the
tile's outputs, with W = 24, and the top adds the same cycles in every
release. With the forward side idle and the tables in, the first extrinsic
beat of a pass comes the tile's latency plus 13 to W + 12 cycles after the
edge that takes its 512th sample or a priori beat (2 W + 21 to 3 W + 20 in
3.0).

.. list-table::
   :header-rows: 1

   * - Release
     - ``clk``
     - Extrinsic LLR
     - Negative ties
     - ID (0x010)
     - Latency
   * - 1.0
     - 1.176 ns
     - -32 to 31
     - half up
     - ERROR
     - 2W + 8 = 56 cycles
   * - 1.1
     - 1.176 ns
     - -31 to 31
     - half up
     - ERROR
     - 2W + 8 = 56 cycles
   * - 2.0
     - 1.000 ns
     - -31 to 31
     - half up
     - ERROR
     - 2W + 9 = 57 cycles
   * - 2.1
     - 1.000 ns
     - -31 to 31
     - away from zero
     - 0x0000_0201
     - 2W + 9 = 57 cycles
   * - 2.2
     - 1.000 ns
     - -31 to 31
     - away from zero
     - 0x0000_0201
     - 2W + 8 = 56 cycles
   * - 3.0
     - 1.000 ns
     - -31 to 31
     - half up
     - ERROR
     - 2W + 8 = 56 cycles

Within a release the latency is fixed, and a user that follows the valid and
ready handshakes sees no difference between releases of one function version
other than the time of each beat.

Release 2.1
~~~~~~~~~~~

Release 2.1 has the ports, clocks, port timing, latency and throughput of
2.0. A user of 2.1 sees two differences from 2.0, both in values:

- An extrinsic LLR whose scaling X n / 8 falls on a tie with X < 0 comes out
  one lower, except where 2.0 already gives -31. Release 2.1 rounds ties away
  from zero, while 1.0 to 2.0 round half up as the requirements ask, so in 2.1
  the output of -X is the negative of the output of X. For example
  X = -1 with n = 4 gives 0 in 2.0 and -1 in 2.1. The specification gives the
  rule and the ties of each scale (Extrinsic LLR).
- The ID register at 0x010 reads 0x0000_0201, where 2.0 answers ERROR.

Release 2.2
~~~~~~~~~~~

Release 2.2 computes exactly what 2.1 computes and reads the same ID. It is a
new implementation at 1.000 ns that takes less power, with the pins, pin order,
outline and SRAM places of 1.0 and the clocks, port timing and stall latency
of 2.0. Its BMU has four register stages again, so every extrinsic beat and
every boundary metric between the tiles comes one cycle earlier than in 2.1,
with the same values and order.

Release 3.0
~~~~~~~~~~~

Release 3.0 computes exactly what 2.0 computes, with half-up rounding at every
tie and no ID register, and has the latency (2W + 8), stall latency, clocks
and port timing of 2.2. It is a lower block of 414.990 x 231.120 um for
another chip slot. Every south pin keeps its x, layer and order, so the south
edge table holds unchanged, and the west pins keep their order between the
tile rows (124.9 to 159.7 um). It is not a drop-in for 2.2 at chip level,
because its height and west pin places differ.

Releases 1.0 to 2.2 differ from 3.0 at the registers and crossings:

- ``ahb_hreadyout`` and ``ahb_hresp`` take their reset values at the first
  ``hclk`` edge with ``hresetn`` low, not at its fall.
- A remembered commit carries the TABLE registers of the moment it starts,
  not those of its write.
- The core asks for its tables in one status word only, and that request can
  be lost when a reset of either side falls in the middle of a handshake. The
  block then starts no pass until software commits both tables.
- There is no wait after a reset of either side, so an acknowledge from
  before a reset can complete a handshake after it.
