Release 2.0, the 1 GHz grade
============================

Release 2.0 is the 1.1 function closed with ``clk`` at 1.000 ns at SS,
0.63 V, 100 C, as a new implementation from synthesis. It is a drop-in for
1.1: block outline, pins, SRAMs and their places, floorplan regions, scan
ports and modes are 1.0's (``doc/specification.rst``, 1 GHz grade).

Sources
-------

The 1.0 and 1.1 sources are unchanged in what they build. The grade is these
files, applied by make to a copy in ``build/2.0``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``grade/rtl/*.patch``
     - the fifth BMU stage, the one-adder extrinsic stage, the named depths
       and the reversal delay derived from them
   * - ``grade/constraints/*.patch``
     - ``clk`` at 1,000 ps, the crossing and ``rst_n`` bounds at one period,
       the scan ports' functional budget with its reason
   * - ``grade/flow/siso_tile.tcl``, ``grade/flow/siso_top.tcl``
     - the grade's layout settings: tile outline, top margins, west pin span,
       spare cells, scan chain limit
   * - ``grade/grade.mk``
     - make rules of the grade: sources, levels, sign-off, checks, hand-off
   * - ``flow/spare_cells.tcl``, ``scripts/spare_cells.py``
     - spare-cell groups and their check
   * - ``scripts/compare_placement.py``, ``tests/cases/2.0/``
     - the drop-in check against 1.0's outline, pins and SRAM places, and the
       1.0 frame it reads in CI
   * - ``designs/siso_*_1ghz.json``, ``signoff/siso_*_1ghz.toml``
     - the grade's designs and sign-off configurations with the locked
       ``*_1ghz.limits.toml``

The flow's own scripts gained settings whose defaults are 1.0's (the top's
band gap and spine margins, the west pin span, the spare-cell hook) and read
a grade's settings file last. A rebuild of 1.0 and the 1.1 ECO with them at
``THREADS=8`` gave the five SHA-256 sums of the 1.1 release run (below).

Trials
------

Every trial was routed, since a tile takes about two minutes from synthesis
to routing. Slacks are the routing stage's own at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile RTL and outline
     - Placed WNS
     - Routed setup / hold
     - Cells, area
     - Routed utilization
   * - 0
     - 1.1 RTL at 1.000 ns, 1.0 outline
     - +43.3
     - +15.9 / +8.7
     - 21,184, 3,561.4 um2
     - 61.0%
   * - 1
     - as 0, with spare cells
     - +24.8
     - +18.2 / +8.8
     - 21,446, 3,579.9 um2
     - 61.3%
   * - 2
     - grade RTL, 1.0 outline
     - +28.4
     - +15.0 / +9.3
     - 21,280, 3,691.2 um2
     - 63.2%
   * - 3
     - grade RTL, 92.286 x 69.120 um
     - +31.2
     - +26.7 / +10.1
     - 21,118, 3,687.9 um2
     - 58.2%

Trials 0 and 1 ran with ``THREADS=4``, 2 and 3 with ``THREADS=8``. Trial 0
shows that the 1.1 RTL, synthesized and repaired for 1.000 ns, already routes
with positive slack: the plan's figure of -155 ps for the BMU took the 1.1
layout's sizing, while the repair at 1.000 ns used 8,888 LVT cells against
5,453. The grade's RTL gives the same routed slack with fewer fast cells at
placement (6,258 LVT and 84 SLVT against 8,888 and 966) and margin at the
BMU registers at placement.

The top ran at 1.000 ns first with the 1.1 tile's views (trial 0): placed
+104.1 ps with ideal clocks, +49.6 ps after the clock tree, routed +31.7 ps
setup and +10.0 ps hold. Its worst paths were the port inputs the review
named (``smp_valid`` to the feeder's ``ready_q`` +31.7 ps, raw ``ext_ready``
to the skid count +32.3 ps and to the port clock gate +37.4 ps) and the
boundary SRAM writes (+46.1 ps). No top RTL was changed.

Placed slack of each tile unit (``make unit-table``, wires estimated from
placement, ideal clocks; 1.1 at 1.176 ns, the grade at 1.000 ns). The flat
netlist keeps a unit's name on its registers and clock gates alone, so the
cells and area are those of the registers, and the logic between registers
counts under the tile.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1 flops
     - 2.0 flops
     - 1.1 register area (um2)
     - 2.0 register area (um2)
     - 1.1 slack (ps)
     - 2.0 slack (ps)
   * - forward BMU
     - 721
     - 991
     - 266.0
     - 364.3
     - +34.8
     - +47.5
   * - backward BMU
     - 742
     - 1,016
     - 274.0
     - 374.5
     - +29.8
     - +48.1
   * - forward ACS
     - 80
     - 80
     - 30.2
     - 31.1
     - +136.7
     - +114.5
   * - backward ACS
     - 80
     - 80
     - 29.5
     - 29.7
     - +101.6
     - +98.6
   * - extrinsic unit
     - 254
     - 278
     - 94.1
     - 102.7
     - +92.5
     - +31.2
   * - step and alpha buffers
     - 2,016
     - 2,016
     - 747.5
     - 747.5
     - +303.9
     - +175.3
   * - output reversal
     - 151
     - 151
     - 61.9
     - 61.9
     - +156.5
     - +112.5
   * - tile (all cells)
     - 18,688 cells
     - 20,527 cells
     - 3,274.0
     - 3,572.3
     - +29.8
     - +31.2

The grade's tile has 568 more flops (the fold stage in both BMUs and the
extrinsic unit's group maxima) and 175 spare gates. At 58% the routed cells
of trial 2 need 6,370 um2 of core, so the outline became 92.286 x 69.120 um
(6,378.8 um2), 8.5% more than 1.1's, and trial 3 filled 58.2%.

Failures on the way
-------------------

- The first project checks on the grade failed three ways. Flat timing read
  ``constraints/siso_top_func.sdc`` whatever the build, so it timed the grade
  at 1.176 ns with 1.0's scan port budgets, which the grade's top had not been
  repaired for, and failed at ``scan_out[13]`` (-264.9 ps). It now reads the
  level's own SDC folder, and gave setup +26.7 ps (SS), hold +10.1 ps (FF)
  and skew 34.2 ps on trial 3.
- ``make grade-checks`` found 12 AHB pins moved: the pin stage spreads the
  west pins over the spine between the tile rows, which the taller tiles
  shifted. The grade keeps 1.0's span (``WEST_PIN_SPAN``).
- The scan checks failed on chains of 1,045 flops against 1,000. The grade's
  tile has 5,223 flops, and the tile's five scan ports are fixed by the
  drop-in, so the grade's limit is 1,050 (``SCAN_CHAIN_LIMIT``); shift takes
  4.5% longer than 1.0's.
- The first sign-off of the grade's tile (trial 3 layout) passed 27 checks and
  failed ``record``, since ``runs/signoff.csv`` had no row for
  ``siso_tile_1ghz``. It was run again with ``--record``.
- The first full sign-off of the grade's top (with ``--record``) passed 28
  checks and failed ``sdc`` alone: the scan ports' functional budget of 0 ns
  is not accepted, since the command wants a share above 0 on every port::

      FAIL  sdc          19 of 21 items passed, 675 s
              fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 45 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
              fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 45 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
      SIGNOFF FAIL siso_top_1ghz (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, faults, record

  The scan ports now take a token 100 ps outside the block in functional
  mode, and the top was laid out again with it. CI on a clean clone of
  commit b5d08f2 failed the same way at ``early-top`` (16 passed, 1 failed).

Release run
-----------

The release run was made in a clean clone of commit dab5d3b, with ``build/``
an empty folder and ``THREADS=8``:

1. ``make finish-tile``, then ``make finish-top eco-tile``: the 1.0 levels
   and the 1.1 ECO tile from synthesis to GDS (8 minutes), then ``make
   grade-top``: both grade levels to GDS and their views (7 minutes).
2. The clone was then brought to commit 924cfaf, which adds only the top's
   recorded figures to ``runs/signoff.csv``; no build input changed.
3. ``make -k signoff-2.0 RELEASE=1 THREADS=8``: ``signoff run --release`` on
   ``siso_tile_1ghz`` and then ``siso_top_1ghz``, each into its own folder,
   and the project's checks on the grade's layouts. It took 59 minutes (16:27 to 17:26).
4. ``make handoff-2.0``, then ``make spare-check-broken grade-frame-broken``.

The five SHA-256 sums of the 1.0 and 1.1 layouts equal those of the 1.1
release run:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/siso_tile/synth/netlist.v``
     - d014f2dda78284b3b731cc89d7133dff5abf0a374a376d899c4f1259547dbc7a
   * - ``build/siso_tile/final.def``
     - 218880c6bc9b2a4ce798aad0531d4794cc9d3583994726e5816a9f489eab6d05
   * - ``build/siso_top/synth/netlist.v``
     - 247c789ab5786d31b0b88670ad331305337609bc29a76712368112e5e66be2df
   * - ``build/siso_top/final.def``
     - 0999d9cde72e1bc0f7892cea4dfef718643df2e502e40d3a7edd9e216706519c
   * - ``build/1.1/siso_tile/final.def``
     - c03652a76d916b512defce16d5a506748c80f8242bd6d27825627534fb365ac8

The grade's layouts in the clean clone are byte-identical to those of the
working build that the figure records came from (tile and top ``final.def``
and ``final.gds``).

Not run in this release run: the sign-off command on 1.0 and 1.1. ``make
signoff`` runs them before the grade, six sign-off runs in all, about three
hours one after another. Their layouts are byte-identical to the 1.1 release
run's, which signed them off. The whole ``make signoff`` was run later, and
passed every level (Sign-off of every release in one run, below).

Verdicts::

    SIGNOFF PASS siso_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS siso_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  flat-timing (2.0)
    PASS  scan-sim (2.0)
    PASS  reset-sim (2.0)
    PASS  target-checks (2.0)
    PASS  project-checks-2.0
    compare_placement: 359 pins, 11 macros and the outline compared, 0 differences
    175 spare gates and 50 tie cells in 25 groups, 50 spare nets
    140 spare gates and 40 tie cells in 20 groups, 40 spare nets
    PASS  grade-checks
    spare-check-broken: the check fails on the missing spare gate, as it must
    grade-frame-broken: the check fails on the moved SRAM, as it must

``make handoff-2.0`` built 21 files and the manifest in
``build/2.0/handoff``. The clone stayed clean. CI (``make ci`` from
``.ci/run``, with an empty HOME) passed on a clean clone of commit 924cfaf:
17 passed, 0 failed, in 15 minutes.

Figures of the grade, from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack at SS, 1.000 ns
     - +34.2 ps (``pass_table`` to ``u_forward_bmu.sums``)
     - +73.1 ps (``smp_valid`` to the sample feeder's clock gate)
   * - hold slack at FF
     - +9.8 ps
     - +8.6 ps
   * - flat timing
     - setup +26.7 ps (SS), hold +9.8 ps (FF), skew 69.6 ps (SS), 45.7 ps
       (FF)
     -
   * - bench
     - 7.385 steps per cycle (6.400 end to end), 3,328 cycles, stall latency 4
     - same bench
   * - synthesized cells
     - 19,162
     - 13,901
   * - routed cell area
     - 3,687.9 um2 (21,118 cells, 58.2% of the core)
     - 4,537.5 um2
   * - power at TT on the workload
     - 9.28 mW
     - 130.4 mW (tiles at 9.28 mW each; SRAMs estimated)
   * - static IR drop
     - 0.49% (limit 1.0%)
     - 1.24% (limit 2.0%; estimate, SRAM power assumed)
   * - SLVT share
     - 0.3%
     - 0.0% (block 0.3%)
   * - coverage, lines and branches
     - 100%
     - 100% (two reasoned exclusions, as 1.0)
   * - mutants
     - 30 of 30, 19 of 20 (survivor #107)
     - 30 of 30 (two set aside by rule), 18 of 20 (survivors #98, #102)
   * - spare cells on the routed layout
     - 175 gates, 50 tie cells, 25 groups
     - 140 gates, 40 tie cells, 20 groups

Mutant survivors
~~~~~~~~~~~~~~~~

- Tile #107 (``run_q`` stuck at 1 in the ``bnd_in`` enable), as in 1.0: the
  top holds ``bnd_in`` through a stall.
- Top #1, in the working run of the first top layout: bit 1 of
  ``backward_length - 1`` stuck at 1 in tile 1's control. At W = 24 the
  window lengths are 24 and 8, and 23 and 7 both have bit 1 set, so no input
  of this block tells the mutant apart. The release run set #1 and #30 aside
  by the command's rule and drew others.
- Top #98: ``product_valid`` of a BMU leaving reset at 1, the same as 1.0's
  #97 in the new numbering: the stray step is overwritten before any pass
  starts.
- Top #102: the sequencer's ``last_slot_q`` loads ``plan_slot_q`` on every
  cycle without a pass start instead of at a pass start. It is read only when
  both slots have a ready pass. While both wait, the mutant's ``last_slot_q``
  then flips on every cycle, so at a period boundary it starts the slot that
  ran last for half of the cycles at which the tie can begin. This breaks the
  rule that a tie goes to the slot that did not run last. It is a real fault
  that the locked bench does not reach: in its runs one slot is still
  running whenever the other becomes ready.

The bench is locked for the grade, so no run was added to it. For #102 we
added a unit bench of the sequencer (``make sequencer-unit``,
``tests/sequencer``). Each case runs pass 1 of both slots, holds both slots'
a priori, and returns it to both in one cycle, 0 to 47 cycles after both
began to wait. Passes 2 and 3 must then start in the order of pass 1. Both
runs (no stalls, and 10% stalls) pass the RTL with 96 cases each, and
``make sequencer-unit-broken`` applies #102 to a copy of the sequencer,
where both runs fail (192 and 202 errors). The sign-off's mutant check
still reads only the locked bench, so its count is unchanged.

Tile unit bench
~~~~~~~~~~~~~~~

``make tile-unit`` runs eight tiles side by side against the model of 1.0,
1.1 and the grade, at W = 16, 17, 20 and 24 (17 gives an odd count of 31
windows), in three scenarios each: a single frame, two carriers across a
pass seam with 20% stalls, and the extreme channel and spread tables with
10% stalls. The bench checks every LLR,
boundary beta and final alpha, and the latency of each. It takes the BMU
depth as a parameter, so the grade's LLRs are checked at 2 W + 9 cycles and
1.0's and 1.1's at 2 W + 8. All 36 runs pass in the simulator, and
``make tile-unit-broken`` changes one expected LLR in each grade scenario at
W = 24 and is caught in all three. The same bench run with the grade's RTL
against the 1.0 model fails on the clip at -31, as it must.

Sign-off of every release in one run
------------------------------------

The release run above ran only the grade's sign-off. To show that ``make
signoff`` still signs off 1.0 and 1.1 beside the grade, we ran it whole in a
clean clone of commit 09cfaa3, with ``build/`` an empty folder. That commit
holds the sources of 924cfaf and this record's first version. The command
was ``make -k signoff RELEASE=1 THREADS=8``, followed by ``make handoff-2.0``
and ``make spare-check-broken grade-frame-broken``. It took 177 minutes
(18:04 to 21:01) and exited 0. Memory in use, sampled every 30 s from
19:05 on (after the 1.0 sign-off), peaked at 18.7 GB. The
six sign-offs ran one after the other, each into its own folder::

    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS siso_top: 30 passed; not applicable: frozen, antenna, rebuilt,
    faults
    PASS  flat-timing
    PASS  scan-sim
    PASS  reset-sim
    PASS  target-checks
    SIGNOFF PASS siso_tile_1.1: 30 passed; not applicable: macros, antenna,
    rebuilt, levels
    SIGNOFF PASS siso_top_1.1: 31 passed; not applicable: antenna, rebuilt,
    faults
    PASS  project-checks-1.1
    PASS  abstract-check-1.1
    SIGNOFF PASS siso_tile_1ghz: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS siso_top_1ghz: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults
    PASS  project-checks-2.0
    PASS  grade-checks

The five SHA-256 sums of the 1.0 and 1.1 layouts were those of the 1.1
release run (d014f2dd..., 218880c6..., 247c789a...,
0999d9cd..., c03652a7...). Every sign-off passed its ``record`` check, and
its figures equal the README's:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Power at TT (mW)
   * - ``siso_tile``
     - +25.7
     - +9.7
     - 3,411.4
     - 6.91
   * - ``siso_top``
     - +58.2
     - +10.3
     - 4,632.6
     - 106.66
   * - ``siso_tile_1.1``
     - +25.7
     - +9.7
     - 3,411.7
     - 6.90
   * - ``siso_top_1.1``
     - +58.2
     - +10.3
     - 4,632.6
     - 106.60
   * - ``siso_tile_1ghz``
     - +34.2
     - +9.8
     - 3,687.9
     - 9.28
   * - ``siso_top_1ghz``
     - +73.1
     - +8.6
     - 4,537.5
     - 130.43

Flat timing gave setup +20.9 ps (SS), hold +10.0 ps (FF) and skew 39.1 ps
on 1.0 and 1.1, and +26.7 ps, +9.8 ps and 69.6 ps on the grade. ``make
handoff-2.0`` wrote its 21 views and the manifest, and both broken checks
failed as they must. The clone stayed clean, so every picture that the run
redrew came out equal to the committed one.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
401e085, which adds the unit benches: 19 passed, 0 failed, in 15 minutes.
It passed again on commit e8007bf, which adds this section: 19 passed,
0 failed, in 13 minutes.
Commits after 09cfaa3 change tests, make targets for tests, CI and
documents. No layout input changed.
