Releases
========

The block has six releases. Release 1.1 is the current 850 MHz part,
release 2.0 is its 1 GHz speed grade, release 2.1 is a metal-only change
of the grade, release 2.2 implements the 2.1 function again for less
power, and release 3.0 puts the 2.0 function in the 2.2 implementation into
a lower block for the next chip, with its registers and crossings repaired.

Release 3.0
-----------

Release 3.0 is a lower block for the next chip: the 2.0 function, with
half-up rounding at every tie and no ID register, in the 2.2 implementation
(the four-stage BMU), in a top of 414.990 x 231.120 um (95,912 um2, 1.80:1)
with 1.0's south edge. Its tile is made from synthesis by the 2.2 stages at
the 2.2 outline. Its top's registers and crossings are repaired against 2.2:
``ahb_hreadyout`` is high from the fall of ``hresetn``, a remembered commit
keeps the table of its write, the core's request for tables stands until both
have arrived and survives resets of either side, and the window length is
set in ``siso_pkg`` alone. It is not a drop-in for 2.2: the function, the
height, the west pins and the boundary SRAMs' places change
(``doc/specification.rst``, Release 3.0).

.. image:: images/siso_top_3.0.png
   :width: 600
   :alt: routed siso_top of release 3.0, with the boundary SRAMs in the gaps of the south band and no macro in the spine

.. image:: images/siso_tile_3.0.png
   :width: 400
   :alt: routed siso_tile of release 3.0

What differs from 2.2:

- Negative ties of the extrinsic scaling round half up, and 0x010 answers
  ERROR, as in 1.0 to 2.0.
- The three boundary SRAMs (64x256) lie in the gaps of the south band, below
  the channels, and the spine holds only logic, 39.0 um high.
- The boundary unit's per-tile registers are fenced into strips of the spine
  beside each tile's pins.
- The west pins lie between the new tile rows, in their 2.2 order; the south
  pins are 1.0's.
- The top's 20 spare groups are placed again for the new floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 3.0
   * - die, um (rows)
     - 414.990 x 249.480 (916)
     - 414.990 x 231.120 (848)
   * - area, um2
     - 103,532
     - 95,912 (goal at most 96,000)
   * - tile utilization, routed
     - 58.7%
     - 58.9%
   * - boundary SRAMs
     - in the spine, 126.4 to 173.2 um
     - in the band's three gaps, 8.1 to 54.9 um
   * - spine height
     - 59.13 um
     - 38.88 um
   * - wires across the spine's middle cut
     - 847
     - 729
   * - worst boundary read, write setup at SS; hold at FF
     - +272.6, +123.7 ps; +20.3 ps
     - +137.8, +149.1 ps; +37.9 ps
   * - tile setup at SS, hold at FF (sign-off)
     - +20.3, +7.3 ps
     - +17.8, +9.0 ps
   * - top setup at SS, hold at FF (sign-off)
     - +63.9, +8.9 ps
     - +63.6, +9.8 ps
   * - flat setup at SS, hold at FF, skew at SS
     - +11.4, +7.2, 30.3 ps
     - +8.3, +8.6, 89.0 ps
   * - static IR drop, top grid
     - 0.71%
     - 1.18%
   * - tile and block power at TT on the workload
     - 8.32, 122.97 mW
     - 8.23, 123.22 mW (goals 8.60 and 125.0)

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make lower-tile``, ``make lower-top``, ``make handoff-3.0``
     - the 3.0 sources in ``build/3.0``, the 3.0 tile and the 3.0 top from
       synthesis to GDS and their views, and the hand-off
   * - ``make lower-bench``
     - the runs of the sign-off bench on the 3.0 RTL
   * - ``make repair-tests``, ``make repair-tests-before``
     - the tests of the five repaired faults on the 3.0 sources, and on the
       2.2 sources, where each must fail
   * - ``make tile-stall``, ``make tile-stall-caught``
     - the hold at every register of every tile after ``ext_ready`` falls,
       and the run on a copy whose tiles hold one edge late
   * - ``make signoff-3.0``
     - the ``siso_tile_3.0`` sign-off, then ``siso_top_3.0``, then the
       project's checks on 3.0 (flat timing, scan shift, reset simulation,
       target checks, the south-edge frame check and the spare counts)
   * - ``make lower-frame``, ``make lower-frame-broken``
     - the 3.0 top against 1.0's south edge, and the check's run on a frame
       with one pin moved
   * - ``make lower-boundary-paths``
     - the boundary SRAMs' read and write paths at a stage
       (``BOUNDARY_STAGE`` = place, cts or final)
   * - ``make lower-pictures``
     - the pictures of the routed 3.0 tile and top

Status
~~~~~~

Release 3.0 as repaired is signed off at commits 0f2a5f4 (tile) and 0672f3f
(top, which adds only the top's recorded figures). In one clean clone with
an empty build folder, every layout of 1.0 to 2.2 was rebuilt and repeated
all 23 sums, the 3.0 tile and top were built from synthesis, and the
sign-off command gave SIGNOFF PASS under ``--release`` at ``siso_tile_3.0``
(29 passed) and ``siso_top_3.0`` (31 passed), with the goals met (95,912 um2
against 96,000, 8.23 mW against 8.60 and 123.22 mW against 125.0 on the
whole workload). Flat timing (setup +8.3 ps at SS, hold +8.6 ps at FF, skew
89.0 ps), scan shift through all 48 chains, the four-state reset
simulation, every target check, the south-edge check against 1.0's frame
and both spare counts passed, and ``make handoff-3.0`` wrote the views. The
five repair tests pass on 3.0 and fail on 2.2, and every tile holds from
edge 4 of a stall (``make tile-stall``). The record is
``runs/repair-3.0.rst``; the first 3.0 layout is recorded in
``runs/release-3.0.rst``.

Known limits of 3.0
~~~~~~~~~~~~~~~~~~~

- The flat skew is 89.0 ps at SS, within the limit of 100 ps but above 2.2's
  30.3 ps, from a late branch of the top's own tree (``u_output.gather_q``);
  no run traced why.
- The tile keeps +17.8 ps of setup at SS after the recovery pass that brings
  it to 58.9%.
- The waits after a fabric reset hold while ``clk`` is the faster clock, as
  both specified periods make it.
- The limits of 2.2 hold for 3.0 as well: no BMU delay simulation, the
  surviving mutants (tile #107, top #1 and #97), typical-only SRAM views,
  sampled DRC windows, no metal fill and no dynamic IR.

Release 2.2
-----------

Release 2.2 is the 2.1 function implemented again from synthesis at 1.000 ns
to take less power on the same workload. Its values, register map and ID are
2.1's (ID names the function version, not the release, ``doc/interface.rst``),
and it is a drop-in for 2.1 at chip level: the block outline, the pins
and their order, the SRAMs and their places, the scan ports and both modes
are 1.0's (``doc/specification.rst``, Release 2.2).

.. image:: images/siso_tile_2.2.png
   :width: 500
   :alt: routed siso_tile of release 2.2, 92.286 x 66.150 um

.. image:: images/siso_top_2.2.png
   :width: 600
   :alt: routed siso_top of release 2.2, with lower tiles and the SRAMs in their 1.0 places

What differs from 2.1:

- The BMU has four register stages again, as in 1.1, so each extrinsic beat
  comes one cycle earlier (2W + 8 cycles). The tile holds 544 registers
  fewer, and it is 92.286 x 66.150 um, routed at 58.7%.
- The tile's clock tree aims at the slew limit rather than the least skew,
  with leaves of up to 64 pins and no 12x or 16x buffer below the root. The
  top's tree clusters sinks within 50 um, which gives the gated branch of
  ``u_gate_alpha`` leaves of its own: flat skew falls from 69.6 to 30.3 ps.
- Power at TT on the whole workload run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - tile, total
     - 9.28 mW
     - 8.32 mW (goal 8.60)
   * - tile clock, sequential, combinational
     - 1.92, 3.93, 3.43 mW
     - 1.33, 3.25, 3.73 mW
   * - tile internal, switching, leakage
     - 5.50, 3.77, 0.01 mW
     - 4.77, 3.53, 0.02 mW
   * - top's own instances (SRAM Liberty power included), clock tree
     - 36.70 mW, 2.20 mW
     - 36.93 mW, 2.42 mW
   * - block (eight tiles, the top and the SRAM terms)
     - 130.44 mW
     - 122.97 mW (goal 125.0)

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make recovery-tile``, ``make recovery-top``, ``make handoff-2.2``
     - the patched sources in ``build/2.2``, both levels from synthesis to
       GDS and their views, and the hand-off (``RECOVERY_BUILD``,
       ``RECOVERY_SKIP`` and ``RECOVERY_TRIAL`` make a trial in its own
       folder)
   * - ``make recovery-bench``
     - the twelve runs of the sign-off bench on the 2.2 RTL
   * - ``make recovery-checks``
     - the 2.2 drop-in and spare checks
   * - ``make power-study``
     - the power of each level per unit and clock gate from a sign-off run
       (``STUDY_RELEASE=2.2``)
   * - ``make release-sums``
     - the layouts of 1.0 to 2.1 against the sums of their release runs

Status
~~~~~~

Release 2.2 is commit 846bdd4, and it is signed off at both levels. In one
clean clone of commit c640e77 (the sources of 846bdd4) with an empty build
folder, ``make -k -j 2 signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=7`` rebuilt
every release from synthesis in 208 minutes and gave SIGNOFF PASS under
``--release`` at ``siso_tile_2.2`` (29 passed) and ``siso_top_2.2`` (31
passed), with the locked power goals met (tile 8.32 mW, block 122.97 mW, the
whole 7,955.51 ns workload run counted). Flat timing (setup +11.4 ps at SS,
hold +7.2 ps at FF, skew 30.3 ps), scan shift through all 48 chains, the
four-state reset simulation, every target check, the drop-in check against
1.0's frame and the spare count passed, and ``make handoff-2.2`` wrote the
views. The same run signed off 1.0, 1.1, 2.0 and 2.1 again, with their
project checks, and repeated all 17 of their sums (``runs/release-2.2.rst``).

Known limits of 2.2
~~~~~~~~~~~~~~~~~~~

- No delay simulation of a BMU was run, so glitch power is counted in
  neither form. The four-stage form was kept by the rule that its saving
  (0.72 mW) exceeds 10% of the BMUs' logic power (0.23 mW).
- The top's clock tree takes 0.22 mW more than 2.1's, the price of the skew
  fix, and the top's own power is not lower than 2.1's.
- The tile's hold slack at FF is +7.3 ps, against +9.8 ps in 2.1.
- Mutants top #1 and #97 and tile #107 survive, as in earlier releases.
  None lies on a line that 2.2 changes, so no test was added.
- The limits of 2.0 hold for 2.2 as well: the scan ports' token functional
  budget, typical-only SRAM views, sampled DRC windows, no metal fill and no
  dynamic IR.

Release 2.1
-----------

Release 2.1 is release 2.0 changed on its routed layouts with spare gates
alone. No cell is added, removed, moved or resized, fill included, and the
clocks, pins, outline, SRAM places, timing budgets and latency are 2.0's
(``doc/specification.rst``, Release 2.1). The change is made by
``spin/siso_tile/eco.tcl`` and ``spin/siso_top/eco.tcl`` on the routed 2.0
layouts, and both stages first check those layouts against the sums in
``spin/start.sha256``.

.. image:: images/siso_tile_2.1_eco.png
   :width: 500
   :alt: the changed nets of the 2.1 tile, from the spare groups g03 and g08 to the extrinsic unit's registers and the multiplier

What differs from 2.0:

- Extrinsic ties of a negative X are rounded away from zero, one lower than
  2.0 gives, so the map is odd, Y(-X) = -Y(X). This departs from the
  requirement's "rounded half up" for negative ties. Releases 1.0, 1.1 and
  2.0 keep the requirement's rounding.
- A read-only ID register at 0x010 reads 0x0000_0201. On 1.0 to 2.0 the
  address answers ERROR, which is how software tells the rounding apart.
- The tile uses ten spare gates (groups g03 and g08) and the top seven
  (g05 and g08). The tile's new carry into column 3 of the scaling product
  has +40.8 ps at SS, and the tile's worst path stays at +26.7 ps
  (``runs/release-2.1.rst``, Tile ECO).

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make spin-tile``, ``make spin-top``, ``make handoff-2.1``
     - the patched sources in ``build/2.1``, the ECO stages on the routed
       2.0 tile and top (which stop on a 2.0 start whose sums differ), both
       levels to GDS and their views, and the hand-off
   * - ``make spin-study``
     - the timing study of the extrinsic output stage on a routed tile
       (``STUDY_FROM=build/2.1`` for the 2.1 tile)
   * - ``make spin-checks``, ``make spin-picture``
     - the 2.1 drop-in, spare and abstract checks, and the picture of the
       tile's changed nets
   * - ``make spin-bench``, ``make spin-bench-2.0``
     - the twelve runs of the 2.1 bench, and the same bench on the 2.0 RTL,
       which must fail only at negative ties and at 0x010
   * - ``make scaling-check``, ``make scaling-check-broken``
     - the exhaustive check of the scaling on 2.0 and 2.1, and its broken run

Status
~~~~~~

Release 2.1 is commit e0864ea, and it is signed off at both levels. In the
release run, two clean clones of that commit with empty build folders and
``THREADS=8`` ran side by side, one for 2.0 and 2.1 and one for 1.0 and 1.1
(``runs/release-2.1.rst``, Release run). On 2.1:

- ``siso_tile_2.1``: SIGNOFF PASS under ``--release``, 30 passed, with
  ``frozen`` (ports, pins, pin order, outline, base layers and clock tree
  kept, no cell added, removed, moved or resized, 27 nets routed again),
  ``equiv`` against the resynthesized 2.1 RTL, ``rtl`` against the 2.1 RTL
  and the fault ``half_up_restored`` caught by ``rtl``.
- ``siso_top_2.1``: SIGNOFF PASS under ``--release``, 32 passed, with
  ``frozen`` (24 nets routed again), ``levels`` on the 2.1 tile's run and
  the fault ``wrong_id_bit`` caught by the bench.
- Flat timing (setup +26.7 ps at SS, hold +9.8 ps at FF, skew 69.6 ps),
  scan shift through all 48 chains, the four-state reset simulation on the
  ECO'd netlists, every target check, the drop-in check against 1.0's
  frame, the abstract check against 2.0's and the spare-cell count passed.
- Power at TT on the workload: tile 9.28 mW and top 130.44 mW (2.0: 9.28
  and 130.43 mW).
- ``make handoff-2.1`` wrote 21 views and the manifest once commit d91254c
  gave the 2.1 top 2.0's south pin table.

The same run rebuilt the 2.0 start with the sums of ``spin/start.sha256``,
made the 2.1 layouts with the sums of the working runs, and signed off 1.0,
1.1 and 2.0 again.

Known limits of 2.1
~~~~~~~~~~~~~~~~~~~

- The tile's abstract blocks 4.20 um2 more of M3 than 2.0's, where no wire
  of the top lies within 0.1 um in any tile. A route held to M1 and M2,
  which 2.0's abstract blocks over the whole tile, was not possible.
- The 2.0 start is a clean rebuild of the 2.0 sources, since the 2.0 release
  run's build was gone. Its sums are recorded in ``spin/start.sha256``.
- Core skew is 69.6 ps at SS, as in 2.0, against 39.1 ps in 1.0. The rise
  comes from one clock-gated branch of the top's own tree
  (``u_gate_alpha``), not from the taller tiles. The flat timing of 2.0 was
  traced again for the review's hold question (G10) and stands, with
  +112.4 ps on the path the review named and +9.8 ps worst. The open timer
  keeps only the last SPEF read, so a flat run there loses the wires of all
  tiles but one (``runs/release-2.1.rst``, Flat timing and the 2.0
  questions).
- The limits of 2.0 hold for 2.1 as well: chains of up to 1,045 flops, the
  scan ports' token functional budget, typical-only SRAM views, sampled DRC
  windows, no metal fill and no dynamic IR.

Release 2.0
-----------

Release 2.0 is the 1.1 function closed with ``clk`` at 1.000 ns at SS,
0.63 V, 100 C. It is a new implementation from synthesis, and a drop-in for
1.1 at chip level: the block outline, the pins and their order, the SRAMs and
their places, the floorplan regions, the scan ports and both modes are 1.0's
(``doc/specification.rst``, 1 GHz grade; ``doc/integration.rst``, The 1 GHz
grade).

.. image:: images/siso_top_2.0.png
   :width: 600
   :alt: routed siso_top of release 2.0, with taller tiles and the SRAMs in their 1.0 places

What differs from 1.1:

- Each BMU has a fifth register stage and the extrinsic unit a one-adder
  stage, so every extrinsic beat and boundary metric leaves the tile one
  cycle later, with the same values and order. A step's LLR leaves 2W + 9
  cycles after it.
- The tile's outline is 92.286 x 69.120 um, 8.5% more than 1.1's, for 568
  more flops and the repair for the shorter period. The band gap, the spine
  margins and the top margin give the height.
- Each level carries spare gates for metal-only changes: 175 in the tile, 140
  in the top.
- The tile's scan chains hold 1,043 to 1,045 flops instead of 931, since the
  five chain ports of a tile are fixed.
- Power at TT on the workload rises with the clock (tile 9.28 mW against
  6.90 mW).

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make grade-tile``, ``make grade-top``
     - the patched sources in ``build/2.0`` and both levels to GDS and their
       views
   * - ``make handoff-2.0``
     - the hand-off views of 2.0 with their manifest, in
       ``build/2.0/handoff``
   * - ``make grade-checks``
     - the grade's routed top against 1.0's outline, pins and SRAM places,
       and its spare cells
   * - ``make unit-table``
     - the per-unit trial table of 1.1 and 2.0

Status
~~~~~~

Release 2.0 is commit 924cfaf (the sources of commit dab5d3b, with the
top's sign-off figures recorded), and it is signed off at both levels. In a
clean clone with an empty build folder and ``THREADS=8``, ``make -k
signoff-2.0 RELEASE=1`` ran the sign-off command with ``--release`` on both
grade configurations and the project's checks on the grade's layouts:

- ``siso_tile_1ghz``: SIGNOFF PASS, 28 passed, with the outline goal of
  6,378.8 um2 judged.
- ``siso_top_1ghz``: SIGNOFF PASS, 30 passed, with the block outline goal
  and the levels check on the grade tile's run.
- Flat timing (setup +26.7 ps at SS, hold +9.8 ps at FF, skew 69.6 ps),
  scan shift through all 48 chains, the four-state reset simulation, every
  target check, the drop-in check against 1.0's outline, pins and SRAM
  places, and the spare-cell count passed.
- ``make handoff-2.0`` built the grade's views with their manifest.

The same run rebuilt the 1.0 layouts and the 1.1 ECO tile with the SHA-256
sums of the 1.1 release run. The verdict lines and figures are in
``runs/release-2.0.rst``. Later, one ``make -k signoff RELEASE=1`` of commit
09cfaa3 signed off 1.0, 1.1 and 2.0 together in 177 minutes, and rebuilt the
1.0 and 1.1 layouts byte-identical to the 1.1 release run
(``runs/release-2.0.rst``, Sign-off of every release in one run).

Known limits of 2.0
~~~~~~~~~~~~~~~~~~~

- The tile's scan chains hold up to 1,045 flops, 4.5% more shift time than
  1.0's 931-flop chains at the same shift clock. The five chain ports of a
  tile are fixed, so the grade's checks hold the chains under 1,050 flops
  in place of the 1,000 of 1.0's check.
- The scan ports take a token 100 ps outside the block in functional mode,
  where they carry no data.
- Mutants tile #107 and top #98 (1.0's #97 in the new numbering) survive
  as in 1.0, and top #1 survived in a working run. The bench is locked, so
  no run could be added to it.
- Top mutant #102 survives the sign-off's mutant check. It breaks the slot
  choice at a tie, which the locked bench does not reach. The project's
  sequencer unit bench kills it (``make sequencer-unit``), and ``make
  sequencer-unit-broken`` shows that on a copy with #102 applied
  (``runs/release-2.0.rst``).
- The limits of 1.0 below hold for 2.0 too.


Release 1.1
-----------

Release 1.1 clips the extrinsic output at -31 instead of -32, so that the
output set is closed under negation (``doc/specification.rst``, Extrinsic
LLR). Nothing else changes at the ports: the a priori input still accepts
-32 to 31, a scale of 0 still gives 0, and rounding is as before.

It was made as an ECO on the routed 1.0 layout. Three gates were added to the
tile ahead of the buffer of result bit 0, in free sites, with no cell of 1.0
moved, and only the nine nets whose pins changed were routed again. The tile
keeps its pins, outline and clock tree, and the top keeps its own cells,
clock tree and wires, with the 1.1 tile in its GDS. The sources of 1.1 are
the patches and scripts under ``eco/``, which make applies to a copy of the
1.0 sources in ``build/1.1``.

.. image:: images/siso_tile_1.1_eco.png
   :width: 500
   :alt: the area of the 1.1 tile ECO, with the three added cells and the wires of their nets

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-tile``, ``make eco-top``
     - the patched sources in ``build/1.1``, the ECO stage on the routed 1.0
       tile, and both 1.1 levels to GDS and their views
   * - ``make handoff-1.1``
     - the hand-off views of 1.1 with their manifest, in
       ``build/1.1/handoff``
   * - ``make top-start-1.1``
     - the routed 1.0 top's DEF as a database, the 1.1 top's ``[frozen]``
       start
   * - ``make eco-bench``, ``make eco-cases-check``
     - the 13 runs of the 1.1 bench, and the 1.1 case files against their
       generator

Status
~~~~~~

Release 1.1 is commit f04a160, and it is signed off at both levels. In a
clean checkout of it, with an empty build folder and ``THREADS=8``, ``make
-k signoff RELEASE=1`` rebuilt 1.0 and passed its sign-off and checks again,
made the ECO and both 1.1 levels, and ran the sign-off command with
``--release`` on both 1.1 configurations:

- ``siso_tile_1.1``: SIGNOFF PASS, with ``frozen`` (3 cells added, none
  moved, removed or resized, 9 nets rerouted), ``equiv`` and ``rtl``
  judged, and the two faults that put the 1.0 RTL behind the 1.1 layout
  and bench caught.
- ``siso_top_1.1``: SIGNOFF PASS, with ``frozen`` judged against the routed
  1.0 top (netlist, placement, clock tree, pins, pin order, outline and the
  wires of M1 to M9: 0 changes), ``equiv`` and ``rtl`` judged, and the
  levels check on the 1.1 tile's run.
- Flat timing, scan shift through all 48 chains, the four-state reset
  simulation on the routed netlists, every target check and the abstract
  check passed on the 1.1 layouts.
- ``make handoff-1.1`` built the 1.1 hand-off views with their manifest.

The verdict lines, the figures and the manifest are in
``runs/release-1.1.rst``. Later commits change only run records and
documents. An earlier candidate, commit 7d72c1c, failed at the top only
because its ``[frozen]`` start was the 1.0 DEF itself, which the sign-off
command refuses when it equals the final DEF; commit f04a160 gives the
start as a database read from that DEF.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

- The top's ``[frozen]`` start is the 1.0 top's DEF read into a database
  (``make top-start-1.1``), not the DEF itself, for the reason above.
- The sign-off bench holds 12 runs, so the 1.1 bench runs the extremes
  frames inside ``test=saturation``. ``make eco-bench`` runs all 13.
- The limits of 1.0 below hold for 1.1 too.

Release 1.0
-----------

Release 1.0 is the first hand-off of the detector to chip integration: the
block ``siso_top`` with its eight ``siso_tile`` copies at W = 24, on the fixed
outlines of 414.990 x 249.480 um (block) and 92.286 x 63.720 um (tile).

.. image:: images/siso_top.png
   :width: 600
   :alt: routed siso_top with its eight tiles, the south-band SRAMs and the spine

Status
~~~~~~

Release 1.0 is commit 7a51e74, and it is signed off at both levels. In a
clean checkout of that commit, with an empty build folder and
``THREADS=8``:

- ``make signoff`` built both levels from synthesis to GDS and gave SIGNOFF
  PASS at ``siso_tile`` and ``siso_top``; flat timing, scan shift through
  all 48 chains, the four-state reset simulation and every target check
  passed.
- ``signoff run signoff/siso_tile.toml --release`` and ``signoff run
  signoff/siso_top.toml --release`` on those layouts gave SIGNOFF PASS at
  both levels, with nothing pending. The goals check judged each outline
  against the locked ``die_area_um2`` goal: tile 92.286 x 63.720 um
  (5,880.46 um2), block 414.990 x 249.480 um (103,531.71 um2).
- ``make handoff`` then built and collected every view of both levels with
  its manifest.

The verdict lines, the figures, the manifest and what rests on an estimate
are in ``runs/release-1.0.rst``. Later commits change only run records and
documents; the hand-off views are built from commit 7a51e74.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file, ``WINDOW`` = 24
     - ``rtl/``
   * - specification, interface, design review
     - ``doc/``
   * - reference model and bench cases
     - ``model/``, ``tests/cases/``
   * - testbench and its twelve runs
     - ``tb/``, ``designs/``
   * - constraints of the functional and shift modes
     - ``constraints/``
   * - synthesis, floorplan, grid, placement, clock tree, routing and
       finishing scripts
     - ``tools/``, ``flow/``
   * - sign-off configurations and limits
     - ``signoff/``
   * - hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF,
       SDC), built by ``make handoff`` and not committed
     - ``build/handoff/``
   * - integration notes and the south-edge pin table
     - ``doc/integration.rst``, ``doc/south_pins.rst``
   * - run records, the release run among them
     - ``runs/``, ``runs/release-1.0.rst``
   * - layout and placement density pictures
     - ``doc/images/``

Known limits
~~~~~~~~~~~~

- SRAM timing and power rest on the kit's typical-only views, so every
  figure across an SRAM pin is an estimate.
- The SRAMs have no layout in the kit, so the block's GDS holds empty cells
  for them.
- No metal fill was added, and no dynamic IR drop was analysed.
- Two mutants survive the bench, neither with an effect that the ports
  can show: tile #107 (``run_q`` stuck at 1 in the ``bnd_in`` enable; the
  top holds ``bnd_in`` through a stall, so a reload changes nothing) and
  top #97 (``product_valid`` of a forward branch-metric unit leaving reset
  at 1; the stray step is overwritten, as no pass starts within 512 cycles
  of reset).
