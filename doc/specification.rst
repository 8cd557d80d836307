Wold-SISO detector specification
================================

Wold-SISO is one faster-than-Nyquist soft-in/soft-out detector of the gateway
modem. It sits between the channel-shortening front end and the LDPC decoder.
It runs max-log BCJR on an 8-state intersymbol-interference trellis over a
4,096-symbol rail frame, and exchanges soft bits with the decoder over three
passes per frame. The frame is cut into eight subblocks of 512 steps, and eight
identical tiles (``siso_tile``) process them side by side, one step per tile
per cycle. The top level (``siso_top``) holds the memories, the feeders, the
sequencer, the output path and the AHB-Lite registers.

The design is built in ASAP7. The core clock ``clk`` runs at 850 MHz
(1.176 ns) at SS, 0.63 V, 100 C. The fabric clock ``hclk`` runs at 400 MHz
(2.5 ns) and is asynchronous to ``clk``.

This document fixes the arithmetic bit by bit, the schedule, the tile
interface and the physical plan. The ports and registers seen from outside
are given in the interface specification (``interface.rst``). The reference
model in ``model/`` follows this document, and the RTL and the testbench are
held to the model bit for bit.

Number formats
--------------

All signed values are two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - channel sample r
     - 8 bits, signed
     - -128 to 127
   * - a priori LLR
     - 6 bits, signed
     - -32 to 31
   * - extrinsic LLR
     - 6 bits, signed, saturating
     - -31 to 31 (release 1.0: -32 to 31)
   * - channel tap h0 to h3
     - 9 bits, signed
     - -256 to 255
   * - branch energy E0 to E7
     - 13 bits, unsigned
     - 0 to 8191
   * - branch metric gamma
     - 7 bits, unsigned
     - 0 to 127
   * - state metric alpha, beta
     - 10 bits, wrap-around
     - modulo 1024
   * - extrinsic scale n
     - 3 bits, unsigned
     - 0 to 7

An LLR is positive when it favours a zero bit. Bit b maps to the symbol
x = +1 for b = 0 and x = -1 for b = 1.

Trellis
-------

The channel has memory 3. At step k the state is the three previous bits,
s = 4 b(k-1) + 2 b(k-2) + b(k-3). A branch is named by four bits,
j = 8 b(k) + 4 b(k-1) + 2 b(k-2) + b(k-3), so branch j leaves state
s = j mod 8 and enters state s' = floor(j / 2). Each state has two leaving
branches (b(k) = 0 and 1) and two entering branches, j = 2 s' and 2 s' + 1.

Table
-----

Each carrier has a table of 140 bits and a scale n. The table holds four taps
and eight branch energies.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - h(i), i = 0 to 3
     - [9 i + 8 : 9 i]
   * - E(e), e = 0 to 7
     - [36 + 13 e + 12 : 36 + 13 e]

Branch metrics
--------------

The branch metric unit computes the 16 branch metrics of one step from the
sample r, the a priori LLR La and the table. In pass 1 La is taken as 0.

1. Tap products: p(i) = r x h(i), for i = 0 to 3 (17 bits, signed).
2. Correlation: c(j) = x0 p(0) + x1 p(1) + x2 p(2) + x3 p(3), where x0 to x3 are
   the symbols of b(k) to b(k-3) of branch j (19 bits, signed).
3. Energy index: e(j) = 4 (b(k-1) xor b(k)) + 2 (b(k-2) xor b(k)) + (b(k-3) xor b(k)).
   Branch j and its complement share an energy, since their noiseless outputs
   differ only in sign.
4. Distance: d(j) = floor(c(j) / 16) - E(e(j)). The division is an arithmetic
   shift right by four (15 bits, signed).
5. Normalization: q(j) = max(d(j) - m + 95, 0), where m is the largest of the
   16 values d(j). So q lies in 0 to 95, and the most likely branch gets 95.
6. A priori term: a0 = max(La, 0) and a1 = max(-La, 0).
7. Branch metric: gamma(j) = q(j) + a0 if b(k) = 0, and q(j) + a1 if b(k) = 1.

A larger metric is more likely. Software chooses taps and energies so that
floor(c/16) - E approximates the correlation metric (2 r y - y^2) / (2 sigma^2)
for the noiseless output y of each branch, up to a common factor. Subtracting
m changes no decision and no LLR, because it is common to all 16 branches of
the step. The clamp at 0 only touches branches that are at least 95 below the
best one, and keeps gamma within 0 to 127 with the a priori term. (Clamping the
best branches instead would flatten exactly the metrics that decide.)

Add-compare-select
------------------

Metrics are kept modulo 1024. Two values are compared by their wrapped
difference, diff(a, b) = ((a - b) mod 1024) read as a signed 10-bit number.

Forward recursion, for each state s'::

    cand0 = alpha_k(2 s'     mod 8) + gamma_k(2 s')
    cand1 = alpha_k(2 s' + 1 mod 8) + gamma_k(2 s' + 1)
    alpha_k+1(s') = cand1 if diff(cand1, cand0) > 0, else cand0

Backward recursion, for each state s::

    cand0 = beta_k+1(floor(s / 2))     + gamma_k(s)
    cand1 = beta_k+1(floor(s / 2) + 4) + gamma_k(s + 8)
    beta_k(s) = cand1 if diff(cand1, cand0) > 0, else cand0

All sums are taken modulo 1024. A tie keeps cand0.

The recursion is one cycle by construction, because the next step needs its
result. It is the longest logic path of the tile.

Why 10 bits suffice. Every state is reached from every state in exactly three
steps. A metric vector that is three or more steps from any start therefore
spreads over at most 3 x 127 = 381, since each state's metric lies between the
largest metric three steps back and that value plus 381. The first steps from
equal metrics spread less. Two candidates of one compare differ by at most
381 + 127 = 508, which is inside the 511 that a signed 10-bit difference can
order. Every start vector of a recursion is either all zeros or a metric of an
earlier recursion, so the bound holds everywhere.

Extrinsic LLR
-------------

For step k the extrinsic unit takes alpha_k (the forward metrics before the
step), the 16 values gamma_k(j) and beta_k+1 (the backward metrics after the
step).

1. Relative metrics: A(s) = diff(alpha_k(s), alpha_k(0)) and
   B(s) = diff(beta_k+1(s), beta_k+1(0)). Both lie in -381 to 381, so they are
   exact.
2. Branch sums: S(j) = A(j mod 8) + gamma_k(j) + B(floor(j / 2)).
3. APP: M0 is the largest S(j) over j < 8 (b(k) = 0), M1 the largest over
   j >= 8, and APP = M0 - M1.
4. Extrinsic: X = APP - La. The a priori term of the branch metrics cancels
   exactly, so X lies in -1651 to 1651.
5. Scaling: Y = floor((X n + 4) / 8), that is X n / 8 rounded half up.
   Releases 2.1 and 2.2 take Y = floor((X n + 4 - s) / 8), with s = 1 for
   X < 0 and s = 0 otherwise, which rounds ties away from zero (see below).
6. Output: Y saturated to -31 to 31.

With n = 0 every output is 0. With n = 7 the largest magnitude before
saturation is 1445.

The rounding and the output range changed between releases:

.. list-table::
   :header-rows: 1

   * - Release
     - Rounding
     - Extrinsic output range
   * - 1.0 (850 MHz)
     - half up, floor((X n + 4) / 8)
     - -32 to 31
   * - 1.1 (850 MHz, ECO of 1.0)
     - half up
     - -31 to 31
   * - 2.0 (1 GHz grade)
     - half up
     - -31 to 31
   * - 2.1 (1 GHz, metal-only change of 2.0)
     - ties away from zero, floor((X n + 4 - s) / 8)
     - -31 to 31
   * - 2.2 (1 GHz, new implementation of 2.1)
     - ties away from zero
     - -31 to 31
   * - 3.0 (lower block)
     - half up
     - -31 to 31

With -32 in the range, the output set is not closed under negation. A
consumer that takes the LLR as a sign and a 5-bit magnitude overflows on -32,
and a strong decision for one gets one step more magnitude than a strong
decision for zero. Release 1.1 therefore clips at -31. The a priori input
still accepts -32 to 31, and 1.1 keeps the rounding of 1.0.

The requirements ask for X n / 8 rounded half up, and releases 1.0, 1.1, 2.0
and 3.0 keep that rounding. Half up moves every tie towards plus, and a positive
LLR favours a zero bit, so every tie is decided in favour of zero. At n = 4
every odd X is a tie, and a negative LLR loses half a step of magnitude
against a positive one of the same size. Releases 2.1 and 2.2 depart from the
requirements for negative ties and round them away from zero. The map then
is odd, Y(-X) = -Y(X) for every X and n.

A tie is a value with X n mod 8 = 4. In the low bits of X that is
X[2:0] = 100 for odd n, X[1:0] = 10 for n = 2 or 6 and X[0] = 1 for n = 4.
With n = 0 there is no tie. Only the ties of a negative X differ between the
two roundings, and each comes out one lower in 2.1 and 2.2 before the clip
(X = -1 with n = 4 gives 0 in 1.0 to 2.0 and in 3.0, and -1 in 2.1 and 2.2).
Every other value gives the same Y in all releases from 1.1 on.

The 2.1 rounding can also be read as a change of X alone. A negative X at a
tie is taken one lower, X' = X - 1, and floor((X' n + 4) / 8) is then the
2.1 result for every n. Only X[2:0] change, because a tie never borrows past
bit 2.

Sliding window
--------------

A pass of one subblock is cut into windows of W steps. W is the RTL parameter
``WINDOW``, from 16 to 24. The number of windows is N = ceil(512 / W), and the
last window holds 512 - (N - 1) W steps.

.. list-table::
   :header-rows: 1

   * - W
     - N
     - last window
     - bubble per pass
   * - 16
     - 32
     - 16
     - 0
   * - 20
     - 26
     - 12
     - 8
   * - 24
     - 22
     - 8
     - 16

Time is counted in periods of W cycles. In period p the forward recursion runs
window p and stores alpha, the sample and the a priori of each step in the
window buffer. In period p + 1 the backward recursion runs window p in reverse
order and the extrinsic unit takes each step as beta reaches it. The output
reversal buffer puts the extrinsic LLRs of the window back in step order. A
short last window leaves W minus its length idle cycles in its forward period
and in its backward period.

The forward recursion runs through all windows of the subblock without a
restart. Its start metrics at step 0 are:

- all zeros in pass 1 and in tile 0,
- otherwise the final forward metrics (alpha_512) of tile t - 1 from the
  previous pass of the same frame.

The backward recursion of window j starts at the end of the window from:

- all zeros in pass 1,
- otherwise, for j < N - 1, the backward metrics at the start of window j + 1
  (beta at step (j + 1) W) from the previous pass of the same frame,
- for the last window, the backward metrics at step 0 of tile t + 1 from the
  previous pass of the same frame,
- all zeros for the last window of tile 7.

Each pass stores, for every window j, beta at step j W for the next pass. There
are no training recursions.

Frames and passes
-----------------

A frame has 512 sample beats. Beat k carries step k of all eight subblocks, so
subblock t (symbols 512 t to 512 t + 511) is in bits 8 t + 7 to 8 t. A priori
and extrinsic beats carry 6-bit LLRs in the same order (bits 6 t + 5 to 6 t).

Frames go to two frame slots in turn (0, 1, 0, ...), counted from the end of
the core reset. Slot s uses carrier table s and its scale n. A frame waits at
the sample port until its slot is empty. Each slot runs passes 1, 2 and 3 in
order, and every pass reads its samples from the slot's sample memory.

.. list-table:: Slot states
   :header-rows: 1

   * - Code
     - State
     - Left when
   * - 0
     - empty
     - the first sample beat of the slot's frame is taken
   * - 1
     - loading samples
     - 512 beats are in
   * - 2
     - pass ready
     - the sequencer starts the pass
   * - 3
     - pass running
     - the forward side has read the pass's last step
   * - 4
     - loading a priori
     - 512 a priori beats are in

After pass 3 has read its last step the slot is empty again. After passes 1 and
2 it waits for a priori (state 4), and then is ready for the next pass.

The sequencer decides at the start of each period what the forward side runs.
It continues the running pass, or starts a ready pass, or leaves the forward
side idle for the period. When both slots have a ready pass it takes the slot
that did not run last. After a core reset, slot 1 counts as the slot that ran
last. When only one has, it takes that one, so a single frame never waits for
a second. A new pass starts in the period right after the
previous pass's last forward window, so the backward side of one pass and the
forward side of the next overlap and the table switch costs no cycle.

A table and a scale are taken for the whole frame. The core keeps, for each
slot, a pending copy that a commit from the fabric side fills, and an active
copy that is loaded from the pending copy when the slot starts pass 1. All
three passes of a frame use one table and one scale.

A priori beats are written into the a priori memory of the slot that waits for
them. Writes from the ``smp_`` and ``apr_`` ports into memory never wait for the
extrinsic side, so a decoder that holds ``ext_ready`` low until its a priori is
taken cannot deadlock the block.

Throughput
----------

Each tile takes one step per cycle, so the block peaks at eight steps per cycle.
Let L be the latency from a step to its extrinsic beat (about 2 W + 12
cycles). For the two-frame, three-pass workload A1 B1 A2 B2 A3 B3 with a decoder
that returns a priori from the cycle after a pass's last extrinsic beat, the
passes take 6 x 512 cycles, A2 and A3 each wait about L cycles for their a
priori, and the end drains L. This gives about 3,072 + 3 L cycles for 24,576
steps, or 7.6 steps per cycle at W = 16. At W = 24 every pass ends with a
16-cycle bubble. A2 and A3 wait longer than that for their a priori, so only
the seam from A3 to B3 adds it, and the count grows by about 3 x 16 + 16
cycles over W = 16. The figure falls to about 7.4.

The sustained figure counts from the cycle after the last sample beat of the
first frame is taken, when A1 may start, to the last extrinsic beat of B3. It
leaves out the one-time load of the first frame, which overlaps the other
slot's passes in continuous traffic. The end-to-end figure counts from the
first sample beat and is printed beside it. The requirement is 7.2 steps per
cycle sustained.

Stall
-----

``ext_ready`` is registered at the south edge. Let edge 0 be the first rising
edge of ``clk`` at which that port register samples ``ext_ready`` low. The
registered value passes one stage at the sequencer, one spine stage beside
each tile pair and the tile's own input register, which drives the clock-gate
enables of every tile register group. So every tile register holds from edge 4
on while ``ext_ready`` stays low, and the requirement of four core cycles is
met with no multicycle path. We call this copy of the stall signal, as the
tiles see it, ``run``.

The raw ``ext_ready`` holds the ``ext_`` output register and the read side of
the output FIFO directly, so the beat refused at edge 0 is neither lost nor
reordered. The FIFO takes every beat made after the stall starts. An empty
output register loads while ``ext_ready`` is low, so a valid beat is always
shown when one exists.

An SRAM read is the first stage that the stall holds. While ``run`` is low at a
feeder, the macro reads the word that it read last again, so its output and the
capture register hold with the rest, and no word is lost or repeated.

The status register STALL_MAX holds the largest stall latency seen since the
core reset: the number of rising edges from edge 0 to the first edge at which
every tile holds. The design gives 4.

STALL_MAX is derived from the top's own copy of ``run`` at the tile pins, plus
two edges for the tile's pin register and clock gates, so it cannot see a
tile that holds late. ``make tile-stall`` measures the hold at the tile
registers in the backpressure runs (seeds 1 and 2) and the stall run of the
bench. A probe on every clock gate and register group of each tile takes, for
each stall, the edge after the last clock pulse or register change, counted
from edge 0 and looked for up to edge R + 3. R is the edge at which the port
register samples ``ext_ready`` high again, and the rise takes the same four
edges to open the gates, so R + 3 is the last edge of the hold. The target
fails above 4.

Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric side. Each acts alone.

- ``rst_n`` is asserted asynchronously and released through a two-stage
  synchronizer. A reset pipeline then brings a synchronous reset to the tiles
  and the top's core logic. While the core is in reset, ``smp_ready``,
  ``apr_ready`` and ``ext_valid`` are low, the slots are empty and the frame
  count restarts at slot 0. AHB accesses still complete.
- A core reset drops every partial frame and all a priori. The front end and
  the decoder must drop theirs too and restart at beat 0 of a new frame, since
  the sample port carries no frame marker. They must take the same reset.
- After ``rst_n`` ends, the core asks the fabric side for both tables and
  both scales, and starts no pass until both have arrived. So the core never
  runs on reset tables while AHB reads back programmed ones. The request
  stands in every status word until both tables have arrived, so a reset of
  either side in the middle of a handshake cannot lose it.
- ``hresetn`` is asserted asynchronously and released synchronously to
  ``hclk``, as AHB requires of its reset. The fabric logic takes it directly,
  with no synchronizer, so an access whose address phase comes in the first
  cycle after release is taken. Its release is timed against ``hclk`` like the
  other AHB inputs. It clears ``ahb_hreadyout`` to high and ``ahb_hresp`` to
  low asynchronously, as AHB asks of a subordinate in reset, and every other
  fabric register at the next ``hclk`` edge.
- While the fabric side is in reset, the core keeps its taken tables and runs
  on. A reset returns only its own side of each crossing to idle.

Clock-domain crossings
----------------------

Tables, scales and status cross between ``hclk`` and ``clk`` as held data with
a four-phase request and acknowledge, each control line through a two-stage
synchronizer.

- Each table crossing (fabric to core) carries 143 bits: the table and its
  scale. The fabric side loads its holding register only when its request and
  its synchronized acknowledge are both low. The holding register has no
  reset, so a fabric reset in the middle of a handshake cannot change the data
  that the core may still capture. A commit written while its crossing is busy
  is remembered with the TABLE value of that write, and starts when the
  crossing is idle again.
- The status crossing (core to fabric) repeats continuously. It carries the
  slot states, STALL_MAX, the core's need for tables after its reset, and the
  error events seen since the previous status word.

A reset of one side can cut a handshake short while the other side still
sees its request or acknowledge in a synchronizer. So after a core reset, the
core starts no handshake on any of the three crossings until it has seen
eight edges of an ``hclk`` tick that the fabric side sends over a two-stage
synchronizer. After a fabric reset, the fabric side starts no table crossing
and takes no status word for three ``hclk`` cycles, which covers the three
``clk`` cycles the core takes to drop an acknowledge, since ``clk`` is the
faster clock. No acknowledge from before a reset then counts for a request
after it.

``hclk`` may stop at any time. The core runs on, and status, commits and the
answer to the core's request for tables wait for ``hclk``.

Tile interface
--------------

Tiles are identical and know nothing of their place. The top supplies every
value that differs between tiles (start metrics of tile 0 and tile 7, and the
neighbours' metrics).

The tile registers ``run`` on its pin. The registered copy enables every other
tile register. An *active edge* is a rising edge at which that copy is high.
All tile inputs but ``run`` and ``rst`` are sampled at active edges only, and
all tile outputs change at active edges only. The top drives the tile inputs
from registers enabled by its own copy of the same signal, so the top and the
tiles stop and restart in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from the top's reset pipeline
   * - ``run``
     - in
     - 1
     - global stall, low holds the tile from the next cycle on
   * - ``stp_valid``
     - in
     - 1
     - a forward step is presented
   * - ``stp_first``
     - in
     - 1
     - the step is step 0 of a pass
   * - ``stp_pass1``
     - in
     - 1
     - the pass is pass 1 (valid with ``stp_first``)
   * - ``stp_sample``
     - in
     - 8
     - sample of the step
   * - ``stp_apriori``
     - in
     - 6
     - a priori LLR of the step, ignored in pass 1
   * - ``stp_scale``
     - in
     - 3
     - scale n of the pass (valid with ``stp_first``)
   * - ``bc_table``
     - in
     - 140
     - table of the pass (valid with ``stp_first``)
   * - ``fbd_in``
     - in
     - 80
     - forward start metrics of the pass (valid with ``stp_first``)
   * - ``bnd_in``, ``bnd_in_valid``
     - in
     - 80, 1
     - backward start metrics of a window
   * - ``bnd_out``, ``bnd_out_valid``
     - out
     - 80, 1
     - backward metrics at the start of a window
   * - ``fbd_out``, ``fbd_out_valid``
     - out
     - 80, 1
     - forward metrics after step 511
   * - ``llr_valid``, ``llr_data``
     - out
     - 1, 6
     - extrinsic LLR, in step order
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - scan, five chains

A metric vector of 80 bits holds state s in bits [10 s + 9 : 10 s].

Rules of the step stream:

- Steps 0 to 511 of a pass come in order, one at each active edge with
  ``stp_valid`` high. ``stp_first`` marks step 0.
- Periods are W active cycles long and follow each other from the core reset
  on. ``stp_first`` comes only in the first cycle of a period. Window j of a
  pass fills period j of that pass. A short last window is followed by W minus
  its length cycles with ``stp_valid`` low, so the next pass starts on a period
  boundary. Between passes the top leaves whole periods idle.
- ``stp_pass1``, ``stp_scale``, ``bc_table`` and ``fbd_in`` are
  sampled with ``stp_first`` and are held by the top until the next
  ``stp_first``. The tile keeps its own copy for each pipeline stage, because at
  a pass seam its forward side already runs the next pass (another carrier)
  while its backward side and extrinsic pipeline finish the previous one.
- ``bnd_in_valid`` is high at exactly one active edge during the forward period
  of each window of passes 2 and 3, and ``bnd_in`` then holds the start metrics
  of that window's backward recursion. The tile uses zeros in pass 1.
- ``bnd_out_valid`` is high at one active edge for each window, in window order,
  with beta at the window's first step. ``fbd_out_valid`` is high at one active
  edge for each pass, with alpha after step 511.
- ``llr_valid`` is high at 512 active edges for each pass, in step order. The
  latency from step to LLR is fixed for a given W.

Window boundary memory
----------------------

Word j of the boundary memory of a slot holds, for all eight tiles, beta at the
start of window j from the previous pass of that slot: tile t in bits
[80 t + 79 : 80 t]. Three 64x256 macros make 768 bits, of which 640 are used,
and 64 words: slot s uses words 32 s to 32 s + N - 1.

In each period the top reads word j + 1 for the backward window j of the next
period, and writes the word that the tiles' ``bnd_out`` gives. For the last
window, tile t takes tile t + 1's part of word 0, and tile 7 takes zeros. The
new word 0 of a pass is made in the pass's second period, but tile t - 1 reads
the old one at the end of the pass, so the top holds the new word in a
register and writes it once the old word has been read.

The final forward metrics of each tile are kept in registers for each slot
(2 x 640 bits). Tile t starts each pass from tile t - 1's entry of its slot,
and tile 0 from zeros.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Use
   * - channel samples
     - 4 x fakeram_256x64
     - two per slot, word k of slot s at macro 2 s + floor(k / 256)
   * - a priori
     - 4 x fakeram_256x64
     - as the samples, 48 of 64 bits used
   * - window boundary metrics
     - 3 x fakeram7_64x256
     - 640 of 768 bits, two slots of up to 32 windows

Each macro sits behind a wrapper. The kit's 256x64 model ORs a write into the
old word, and the 64x256 ships no model, so each wrapper's macro gets a
plain-write model of our own for simulation, named at sign-off. A macro's read
data is valid only in the cycle after the read, and is unknown after a cycle
without ``ce_in``.

Window length
-------------

``WINDOW`` is 24, set in ``siso_pkg``, the one place where W is set. Every unit
takes it from there, and from 3.0 on the top offers no parameter for it. In
1.0 to 2.2 the top's WINDOW parameter reaches the sequencer and the boundary
unit but not the tiles, so W is changed in ``siso_pkg`` only. The rule is
that W, within 16 to 24,
takes the value whose tile comes nearest the planned size after the first
synthesis. That synthesis gave 16,468 cells a tile at W = 16 and 17,487 at
W = 24 (17,565 and 18,680 placed), all well under the first estimate of
25,000, so W = 24 comes nearest. The first estimate was high because the window
buffer, most of the tile's flops, sits behind one clock gate per entry and
needs little logic beside its read multiplexers, and because the adders map
onto the kit's compound cells. The planned tile size is therefore corrected to
what W = 24 gives: about 17,500 synthesized and 19,000 placed cells, with
4,655 flops.

A larger W costs throughput and latency, not function. At W = 24 the last
window of a subblock has 8 steps, so each pass costs a 16-cycle bubble at its
next seam, and L grows to about 60 cycles. The sustained figure stays above
7.2 steps per cycle (7.532, 7.459 and 7.405 in the bench at W = 16, 20 and
24). The bench passes at W = 16, 20 and 24.

Clocks and test
---------------

- ``clk`` enters at the west edge and runs as a trunk along the spine. Each
  tile's clock pin is at the middle of its pin edge, and the top's tree is
  balanced to the tiles' own insertion delay so that the skew over all core
  registers, tiles included, is 100 ps or less.
- The SRAMs' clock pins are taken off the macro tree and balanced with the
  registers that talk to them.
- Every register group sits behind a clock gate, the kit's ICG with its test
  enable on ``scan_en``. Clock gates and synchronizers sit behind wrappers.
- Full scan with separate ``clk`` and ``hclk`` chains. A tile has five chains of
  about 930 flops, brought to top ports without joining tiles. The top has 48
  chains: tile t takes chains 5 t to 5 t + 4, the top's ``clk`` registers
  chains 40 to 46 and its ``hclk`` registers chain 47. The chain length of
  about 1,000 flops is a test-time figure, not a limit on W. No chain ends
  on the first stage of a synchronizer. Scan shift runs both clocks at 10 ns
  (100 MHz) with ``scan_en`` high.

Floorplan
---------

The block outline is a rectangle of 414.990 x 249.480 um (1.66:1), with the
long edge south, and the tile outline is 92.286 x 63.720 um. Both are fixed
and typed into the layout settings.

The tile is sized so that its routed layout fills 58% of its core. Utilization
counts every placed standard cell, taps included, and leaves out fill and
decap cells. The first routed tile at W = 24, on 92.286 x 64.260 um, filled
58.6% with 893 hold buffers. The scan chain order and hold margin of the
layout flow then removed 720 of them, so the outline lost one pair of rows
and the routed tile fills 58.4%. The width keeps the tile slot's proportion
of about 1.45:1.

The block outline follows from the tile:

- Width: a 5.0 um margin at each side, three tile pitches of 104.220 um (the
  tile width plus a channel just under 12 um, on the site grid) and one tile
  width, rounded up to the site grid, give 414.990 um.
- Height: the south band (42.0 um SRAMs and an 8.0 um port strip), a 5.0 um
  gap, two tile rows of 63.720 um, the spine (46.8 um SRAMs with 7.6 um
  above and below) and a 5.0 um top margin, rounded up to the rows, give
  249.480 um.

.. list-table::
   :header-rows: 1

   * - Region
     - y (um)
     - Content
   * - south band
     - 0 to 50.1
     - port registers along the pins, 8 x 256x64 (16.7 x 42 um, pins on the
       left edge on M4) in facing pairs, feeders and output FIFO at the centre
   * - lower tile row
     - 55.1 to 118.8
     - tiles 0 to 3, R0, pins on the north edge
   * - spine
     - 118.8 to 180.9
     - 3 x 64x256 (33.3 x 46.8 um) at the centre, sequencer, scatter and gather
       registers along it, AHB-Lite and crossings at the west end
   * - upper tile row
     - 180.9 to 244.6
     - tiles 4 to 7, mirrored (MX), pins on the south edge

- Channels between tiles in a row are 12 um or less. The step stream and the
  extrinsic outputs pass between the south band and the spine through these
  channels, and on M7 over the lower row.
- South edge, west to east, subblock-major and LSB first: for each subblock t,
  ``smp_data[8t .. 8t+7]``, ``apr_data[6t .. 6t+5]``, ``ext_data[6t .. 6t+5]``.
  Handshake and tag pins sit between subblocks 3 and 4. The order follows the
  LDPC decoder's interface list.
- West edge: AHB-Lite, ``clk``, ``hclk``, resets and scan.
- Routing: tiles M1 to M6, top M1 to M7. Tile rails on M1 and M2, straps on M5
  and M6 with supply pins on M6. The top's M8 and M9 mesh reaches down through
  M7 to the tiles' M6 and to the SRAMs' M4 rails by a macro grid.
- Static IR drop: 1.0% inside a tile and 2.0% in the top grid, fed from M9
  points at a bump pitch, so that their sum stays within the 3% limit. SRAM
  power is taken as 1.5 mW for each 256x64 and 2.5 mW for each 64x256.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core period
     - 1,176 ps at SS with maximum RC for setup, FF with minimum RC for hold
   * - uncertainty
     - 35 ps setup, 8 ps hold
   * - on-chip variation
     - 5% early and late, cells and nets
   * - sample input (``smp_``)
     - 530 ps
   * - a priori input (``apr_``)
     - 470 ps
   * - extrinsic output (``ext_``)
     - 590 ps
   * - ``ext_ready`` in
     - 530 ps
   * - ``smp_ready`` and ``apr_ready`` out
     - 590 ps
   * - AHB-Lite in and out
     - 1,375 ps of the 2,500 ps fabric period
   * - SLVT share
     - 32% of cells or less

The ACS loop is the only logic that cannot be pipelined. Everything else is
registered at tile pins, at the spine and at the ports. Flat timing across tile
and top closes the stall and broadcast paths with no exception.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input is launched by a register of the spine stage beside its tile
pair, and every tile output is captured by a register there. A path across the
tile edge therefore has one register at each end, and the 1,141 ps left after
setup uncertainty are split between the two levels. The tile's constraints give
the top's share as the port delay.

.. list-table::
   :header-rows: 1

   * - Path
     - Top's share
     - Tile's share
   * - tile input
     - 470 ps
     - 671 ps
   * - tile output
     - 590 ps
     - 551 ps

We sized the top's share from its worst case, a pin at the far end of a tile
from the spine stage at the centre of the pair. That is about 90 um along the
row and 30 um into the spine, or about 150 ps of buffered wire at SS.

- Input, top side: clock to output of the spine register (about 50 ps), the
  wire (150 ps), up to 100 ps of skew between top and tile registers, and the
  5% derate come to about 320 ps. The 470 ps leave room for detours around the
  spine SRAMs.
- Output, top side: the wire (150 ps), the gather into the boundary word or the
  extrinsic path (about 60 ps), setup (about 20 ps) and skew (100 ps) come to
  about 330 ps against 590 ps.
- The tile keeps the larger share on its inputs, because the valid pins
  (``stp_valid``, ``stp_first``, ``bnd_in_valid``) drive clock gate enables,
  which must settle before the clock edge at the gate. Every tile output leaves
  a register.

The top holds every tile input at least 30 ps past the tile's mean clock
arrival at FF. Its spine register takes 25 to 35 ps from clock to output at FF,
and the wire to the tile edge adds more, so the top meets this with few or no
hold buffers of its own, while the tile needs none at its inputs. Minimum
output delays are 0, and flat timing checks the sum across the edge.
The scan ports take the same split in functional mode. In shift mode every port
has 40% of the 10 ns period outside the tile for inputs and 50% for outputs.

1 GHz grade (release 2.0)
-------------------------

Release 2.0 is a second implementation of the 1.1 function, closed with
``clk`` at 1.000 ns (1 GHz) at SS, 0.63 V, 100 C, with the same 35 ps and
8 ps uncertainty and 5% on-chip variation. It is a drop-in for 1.1 at chip
level. The block outline, the pins and their order, the SRAMs and their
places, the floorplan regions, the scan ports and both modes are those of 1.0.
Release 1.1 stays the 850 MHz part. The grade's RTL is the 1.1 RTL with the
patches in ``grade/rtl``, and its constraints are the 1.0 constraints with the
patches in ``grade/constraints``. Both are applied by make to a copy in
``build/2.0``.

Pipeline
~~~~~~~~

Both BMUs are instances of one module, so they always have one depth. The
depths are named in ``siso_pkg`` (``BMU_DEPTH``, ``EXTRINSIC_DEPTH``), and the
tile control takes its reversal delay as their sum, which must stay at most W.
Assertions check that each unit's output trails its input by its named depth.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 2.0 and 2.1
     - 2.2
   * - BMU register stages (input, product, fold, maximum, gamma)
     - 4 (no fold stage)
     - 5
     - 4 (no fold stage)
   * - extrinsic unit stages
     - 3
     - 3
     - 3
   * - reversal delay (BMU plus extrinsic depth)
     - 7
     - 8
     - 7
   * - step to its extrinsic beat in the tile
     - 2W + 8 = 56 cycles
     - 2W + 9 = 57 cycles
     - 2W + 8 = 56 cycles
   * - ACS loop
     - one cycle
     - one cycle
     - one cycle

The BMU's product stage registers two nibble products of the sample with each
tap sum, r[7:4] H and r[3:0] H, with the product's sign taken from the
operands. The new fold stage adds them, folds the negative correlations and
adds the branch energy. The maximum stage then takes only the eight-way
maximum, and the gamma stage forms q = max(0, 95 - offset) and
max(0, 95 - offset - spread). The extrinsic unit registers the two four-way
group maxima for each bit value, and its next stage forms the four group-pair
differences while the compares settle, so that stage is one adder deep. The
ACS loop keeps its 1.1 form, since it meets 1.000 ns with low-threshold cells
where the synthesis puts them.

A user sees every extrinsic beat, and every boundary metric between the tiles,
one cycle later than in 1.1. The values and their order are unchanged. The
stall latency stays at 4 cycles, because the stall path and its four edges
are unchanged. The workload of the bench takes these cycles from frame 0's
last sample to frame 1's last extrinsic beat:

.. list-table::
   :header-rows: 1

   * - RTL
     - at 1.176 ns
     - at 1.000 ns
   * - 1.1
     - 3,319 (7.405 steps per cycle), release run of 1.1
     - 3,327
   * - 2.0
     - 3,320
     - 3,328 (7.385 steps per cycle, 6.400 end to end), release run of 2.0

The counts without a run named come from the compiled sign-off benches of
those two release runs, run again with ``+period_ns``. The grade's RTL adds
one cycle. The other eight come from the bench, not from the design. A pass
starts only on the 24-cycle period grid, and the bench's set-up over AHB
(2.500 ns clock) takes a fixed time in ns, so the core period moves frame
0's samples against that grid. Run at periods from 0.990 to 1.176 ns, the
grade's bench gives 3,328 to 3,339 cycles up to 1.120 ns, rising by about
one cycle for each 10 ps, then 3,317 at 1.140 ns and 3,320 at 1.176 ns.
Every count stays above 7.2 steps per cycle.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade's tile carries 568 more flops than 1.1's and is repaired to a
shorter period, so it needs about 8% more area. Its outline is
92.286 x 69.120 um (6,378.8 um2), sized from the routed cell area of the
trial layout (3,687.9 um2) at 58%. The width and the tile pitch stay those of
1.0, so the channels stay at 11.92 to 11.97 um. The 10.8 um of extra height
for the two rows come from the band gap, the spine margins and the top
margin, and every SRAM stays where 1.0 has it.

.. list-table::
   :header-rows: 1

   * - Region
     - 1.0 and 1.1, y (um)
     - 2.0, y (um)
   * - south band
     - 0 to 50.1
     - 0 to 50.1
   * - lower tile row
     - 55.1 to 118.8
     - 52.1 to 121.2
   * - spine (SRAMs at 126.4 to 173.2)
     - 118.8 to 180.9
     - 121.2 to 177.4
   * - upper tile row
     - 180.9 to 244.6
     - 177.4 to 246.5

The band gap falls from 5.0 to 2.0 um, the spine margins from 7.6 um to 5.1 um
(south) and 4.2 um (north), and the margin above the upper row from 4.9 to
3.0 um. The grade's layout settings (``grade/flow``) carry these values, and
``make grade-checks`` holds the routed top to 1.0's outline, pins and SRAM
places.

Spare cells
~~~~~~~~~~~

Each level of the grade carries groups of spare gates, placed in the floorplan
stage, fixed and kept through repair, clock tree and routing. A group holds two
NAND2, one each of NOR2, INV, AO21, OAI21 and BUFx2 (RVT, x1 or x2), and one
TIELO and one TIEHI cell that tie every input. Outputs are left unconnected.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Gates
     - Placement
   * - ``siso_tile``
     - 25
     - 175
     - a 5 x 5 grid over the core, 18.5 x 13.8 um apart
   * - ``siso_top``
     - 20
     - 140
     - 8 at the sequencer (west spine and its launch logic), 4 at the AHB-Lite
       register file, 8 in the south band along the output path

This is about 1% of each level's synthesized cells. One group can make a
3-input AND-OR, an XOR or XNOR in two or three gates, a 2-input multiplexer in
three gates, or add a buffer of hold delay, and both constants are at hand in
every group. A metal-only change cannot add a register, a clock gate or a scan
cell, cannot move or resize a cell, and cannot change the tile's abstract. A
change to the tile applies to all eight tiles alike.

Timing budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets stay in absolute time: samples 530 ps, a priori
470 ps, extrinsic 590 ps, ``ext_ready`` 530 ps, the ready outputs 590 ps and
AHB-Lite 1,375 ps of the 2,500 ps fabric period. The clock crossings and the
``rst_n`` path are bounded to one core period, 1,000 ps.

The tile's port delays keep the top's shares of 470 ps (inputs) and 590 ps
(outputs), because the spine registers and the wires to the tile edge do not
change with the period. Of the 965 ps left after setup uncertainty, the tile
keeps 495 ps for its inputs and 375 ps for its outputs. Every tile output
leaves a register, and every input reaches a register or a clock gate enable.

The scan ports carry no data in functional mode, since ``scan_en`` is held low
and nothing outside samples ``scan_out`` there. Their functional-mode port
delays are therefore a token 100 ps, so that they stay constrained inside the
block to the rest of the period. The sign-off command needs a share above 0
on every port. In shift mode they keep the 1.0 budgets.

Release 2.1
-----------

Release 2.1 is a metal-only change of 2.0, made with the spare gates on the
routed 2.0 layouts of both levels. Its clocks, pins, outline, SRAM places,
timing budgets, latency and throughput are those of 2.0. Its function differs
from 2.0 in values alone:

- A negative X at a tie of the extrinsic scaling is rounded away from zero
  instead of half up (Extrinsic LLR).
- A read-only ID register at AHB address 0x010 reads 0x0000_0201. In earlier
  releases that address is unmapped. The interface specification gives the
  register.

Release 2.2
-----------

Release 2.2 is a new implementation of the 2.1 function, made from synthesis
at 1.000 ns to take less power on the same workload. Its function, rounding
table, register map and ID register (0x0000_0201, the function version) are
those of 2.1, and it is a drop-in for 2.1 at chip level: the block outline,
the top's pins and pin order, the SRAMs and their places, the scan ports, the
clocks, port budgets and both modes are unchanged.

What differs from 2.1:

- The BMU has four register stages again, as in 1.1 (Pipeline). The reversal
  delay is 4 + 3 = 7, and every extrinsic beat and boundary metric comes one
  cycle earlier than in 2.1, 2W + 8 = 56 cycles after its step at W = 24.
  The workload takes 3,327 cycles at 1.000 ns (7.387 steps per cycle), and
  the stall latency stays at 4 cycles.
- The tile has 4,679 registers, 544 fewer than 2.0's 5,223. Those 544 are the
  fold stage of both BMUs. The grade's other addition, 24 flops in the
  extrinsic unit, holds the group maxima, and the extrinsic unit keeps its
  three stages.
- The tile is 92.286 x 66.150 um (6,104.7 um2), sized so that the routed tile
  fills 58% of its core. It keeps the grade's width and tile pitch, and the
  top gives the 2.970 um of height back to the spine's south margin (8.10 um)
  and the margin above the upper row (5.87 um), so that every SRAM stays
  where 1.0 has it.
- The tile's clock tree aims at a 60 ps slew at its registers at SS, with
  leaves of up to 64 pins over up to 100 um and no buffer above 8x below the
  root. The top's tree clusters sinks within 50 um, so that every gated
  branch has leaves of its own.
- Power at TT on the workload is given in the README, with the split by
  unit in the release record.

Release 3.0
-----------

Release 3.0 is a lower block for the next chip, whose floorplan keeps the
front end and the LDPC decoder column below the detector and gives it a slot
of at most 96,000 um2. It computes the 2.0 function: ties round half up, as
the requirements ask, and 0x010 is unmapped, as in 1.0 to 2.0. Its latency
(2W + 8), stall latency and BMU of four stages are 2.2's. The tile is made
again from synthesis from the 3.0 sources by the 2.2 stages, at the 2.2
tile's outline and pins. It is not a drop-in for 2.2, because the function,
the height, the west pins and the SRAM places change.

The top's registers and crossings in 3.0 differ from 2.2's RTL in four
places, all described above (Resets, Clock-domain crossings, Window length):

- ``ahb_hreadyout`` and ``ahb_hresp`` are cleared asynchronously by
  ``hresetn``.
- Each table crossing keeps the table of a remembered commit in a pending
  register (143 flops).
- The core's need for tables stands in every status word until both tables
  have arrived, and both sides wait after their own reset before the next
  handshake (a tick flop on ``hclk``, its synchronizer and counters).
- ``WINDOW`` is a local parameter of the top, taken from ``siso_pkg``.

Floorplan of 3.0
~~~~~~~~~~~~~~~~

The three boundary SRAMs (64x256) move from the spine into the south band,
into the three gaps between the four pairs of 256x64. Each gap lies below a
channel between two tile columns, so the read data leave the macro
northwards over the lower tile row on M7 to the spine, and the write data come
back the same way. Each boundary macro is placed in R0 with its pin edge west,
4.0 um from the pair to its east, which leaves a strip of about 13 um beside
its pins for the band's buffers. The 256x64 stay at their x and are raised to
top-align with the boundary macros. The spine keeps the sequencer, the
scatter and gather registers, the final forward metrics, the spine stages and
AHB-Lite with its crossings, and no macro.

The height is whole rows of 0.27 um between two 1.08 um core margins. The
band is 54.8 um (46.8 um macros over the 8.0 um port strip), then a 2.0 um
gap, the two tile rows (66.150 um each), a 39.0 um spine and a
3.0 um top margin. The sum, 231.1 um, rounds up to 848 rows, which gives
414.990 x 231.120 um (95,912 um2, 1.80:1), the tallest outline within
96,000 um2. The spine's height comes from its wires: the middle cut of the
routed 3.0 top (x = 207.5 um) is crossed by 729 horizontal wires on M2, M4
and M6, against about 2,400 tracks on those layers in the 38.88 um between
the rows.

The boundary unit's registers for each tile, its read captures and the
pending and hold registers of its writes, are fenced into a strip of the
spine 6.48 um high beside that tile's pins, over the tile's x: the lower
tiles' strips at y = 122.85 to 129.33 um, the upper tiles' at 155.25 to
161.73 um (``PLACE_REGIONS`` in ``lower/flow/siso_top.tcl``). Left free in
the trial, they spread between the band and the spine and their gated clock
branches lifted the flat skew at SS to 94.6 ps. The strips hold only those
registers.

.. list-table::
   :header-rows: 1

   * - Region
     - 2.2, y (um)
     - 3.0, y (um)
   * - south band
     - 0 to 50.1
     - 0 to 54.9 (boundary SRAMs at 8.1 to 54.9)
   * - lower tile row
     - 52.1 to 118.3
     - 56.7 to 122.9
   * - spine
     - 118.3 to 177.4 (SRAMs at 126.4 to 173.2)
     - 122.9 to 161.7
   * - upper tile row
     - 177.4 to 243.5
     - 161.7 to 227.9
   * - top margin
     - 243.5 to 249.5
     - 227.9 to 231.1

Pins of 3.0:

- South edge: every pin at 1.0's x, on M5, in the same order, checked against
  1.0's committed frame. The south edge table (``doc/south_pins.rst``) holds
  for 3.0 unchanged.
- West edge: the same pins in the same order, on M4 and M6, spread over the
  new spine between the tile rows (124.9 to 159.7 um).

The block outline of 3.0 is a goal of its own sign-off configuration
(95,912 to 95,913 um2), beside the locked ceiling.

Boundary schedule of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

The schedule is 2.2's. The read of word j + 1 and the write of each tile's
``bnd_out`` take the same cycles, with no register beside a macro: the
macro's read data reach ``bnd_in`` over about 110 um of buffered wire, and
the writes come from the spine's pending and hold registers. On the routed
3.0 top the worst read path keeps 137.8 ps of setup at SS and the worst
write 149.1 ps, and hold at FF keeps 37.9 ps (``make lower-boundary-paths
BOUNDARY_STAGE=final``). The read-write hazards of 2.2 are unchanged. The
top's own ``clk`` chains 40 to 46 hold 850 to 852 flops, and the ``hclk``
chain 47 holds 903 with the pending registers of the table crossings. The
boundary macros' clock pins hang on the register tree, each balanced to the
mean of its own registers, as the other SRAMs are.

What differs from 2.2:

- The outline is 414.990 x 231.120 um (2.2: 414.990 x 249.480 um).
- The three boundary SRAMs lie in the south band, and the spine holds no macro.
- The west pins lie between the new tile rows.
- The tiles keep their x, their 104.220 um pitch and their orientations, and
  move in y with the rows.
- The M8 and M9 grid and the bump points follow the new height (8 x 4
  bumps a rail).
- The boundary unit's per-tile registers lie in fenced strips of the spine.
- The 20 spare groups of the top are placed again at the sequencer, the AHB
  register file and the output path, outside the strips.
