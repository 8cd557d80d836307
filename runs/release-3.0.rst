Release 3.0, a lower block
==========================

Release 3.0 (commit 34d871c, figures recorded in 1c87708) is signed off:
its release run gave SIGNOFF PASS under ``--release`` at ``siso_top_3.0``
(31 passed) after ``siso_tile_2.2`` (29 passed) in the same run, with the
locked die-area and power goals met, every project check on 3.0 passed and
all 23 sums of the earlier release runs repeated (Release run, below).

Release 3.0 is the 2.2 function and the signed-off 2.2 tile in a lower top
for the next chip: the same width and south edge, 414.990 x 231.120 um
instead of 414.990 x 249.480 um. The three boundary SRAMs move from the spine
into the south band, and the spine keeps its logic alone
(``doc/specification.rst``, Release 3.0). The locked goals are a block of at
most 96,000 um2 and 125.0 mW at TT on the whole workload run.

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lower/lower.mk``
     - make rules: the 3.0 sources (the 2.2 sources copied to ``build/3.0``,
       with the patches of ``lower/rtl``, of which there are none), the 2.2
       tile checked against the 2.2 release run's sums, the top, sign-off,
       checks, pictures and hand-off
   * - ``lower/flow/siso_top.tcl``
     - the 3.0 settings, read after the grade's and 2.2's: boundary SRAMs in
       the band, spine height, outline, placement strips, west pins, spares
   * - ``lower/boundary_paths.tcl``, ``lower/cut_wires.py``
     - the boundary read and write paths at a stage (``make
       lower-boundary-paths``), and the routed wires across a cut
   * - ``designs/siso_top_3.0.json``, ``signoff/siso_top_3.0.toml``
     - design and sign-off configuration with the locked
       ``siso_top_3.0.limits.toml``, the 2.2 tile's views and its
       ``siso_tile_2.2`` report, the bump points of the new die and an
       exact-outline goal
   * - ``runs/release-2.2.sha256``
     - the six sums of the 2.2 release run, which ``make lower-tile`` and
       ``make release-sums`` compare

The flow scripts gained three settings whose defaults keep every earlier top
as it was (design review L3): the boundary SRAMs' region
(``BOUNDARY_SRAM_REGION``, with ``SPINE_HEIGHT``, ``BOUNDARY_SRAM_ORIENT`` and
``BOUNDARY_SRAM_BACK_GAP``), the clock trunk's end when the spine holds no
SRAM, and placement regions (``PLACE_REGIONS``). The checks and the hand-off
take the tile from ``TILE_DIR``, which defaults to the release's own tile.

Floorplan trial
---------------

The first formulation placed the 2.2 top RTL, unchanged, with the three
64x256 in the band gaps (R0, pin edge west, 4.0 um from the pair to the
east), a 39.0 um spine and a 3.0 um top margin, at 1.000 ns. Placement kept
+110.3 ps at SS and global routing ended with no overflow after eight extra
rounds (35,341 tracks over on the first routes, against 39,488 for 2.2), so
the layout was routed in full. The second formulation differs only in its
placement regions, described below, and the layout as built differs from
the second only in the spare points, which left the strips.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 3.0, first formulation
     - 3.0, second formulation (trial)
     - 3.0 as built (release run)
   * - die, um (rows)
     - 414.990 x 249.480 (916)
     - 414.990 x 231.120 (848)
     - 414.990 x 231.120 (848)
     - 414.990 x 231.120 (848)
   * - area, um2
     - 103,532
     - 95,912
     - 95,912
     - 95,912
   * - spine height, um
     - 59.13
     - 38.88
     - 38.88
     - 38.88
   * - global route overflow, first routes / final
     - 39,488 / 0 tracks
     - 35,341 / 0 tracks
     - 21,998 / 0 tracks
     - 15,241 / 0 tracks
   * - wires across the spine's middle cut (M2, M4, M6)
     - 847
     - 767
     - 764
     - 708
   * - placed setup at SS
     - +87.7 ps
     - +110.3 ps
     - +77.1 ps
     - +74.0 ps
   * - routed setup at SS, hold at FF (route stage)
     - +60.1, +9.8 ps
     - +76.7, +10.4 ps
     - +92.6, +10.8 ps
     - +59.5, +6.9 ps
   * - worst boundary read, write setup at SS (routed)
     - +272.6, +123.7 ps
     - +195.0, +102.2 ps
     - +137.8, +141.5 ps
     - +151.9, +84.5 ps
   * - worst boundary hold at FF (routed)
     - +20.3 ps
     - +16.8 ps
     - +42.7 ps
     - +46.9 ps
   * - flat setup SS, hold FF
     - +11.4, +7.2 ps
     - +11.4, +7.2 ps
     - +11.4, +4.3 ps
     - +11.4, +5.6 ps
   * - flat skew SS, FF
     - 30.3, 22.3 ps
     - 94.6, 81.1 ps
     - 82.9, 57.6 ps
     - 35.7, 29.7 ps
   * - top chains 40 to 46
     - 849 to 851 flops
     - 849 to 851 flops
     - 849 to 851 flops
     - 849 to 851 flops

The 2.2 figures are those of its working layout, which equals the 2.2
release run's, and its boundary paths were taken by the same report. The cut
is at x = 207.5 um, across the whole spine (in 2.2 it crosses the middle
spine SRAM).

Congestion was read from the global router's reports (overflow by round,
the final congestion table and its tightest area) and from the routed wires
across the spine's middle cut (``lower/cut_wires.py``); no congestion picture
was made, and the trials' layout pictures were not kept. The picture of the
layout as built is below. As built, no layer's final global-route usage is
above 19% (M4 18.8%, M6 17.4%), and the tightest area, at x = 269 um and
y = 50 um near the top of the band, was 121% of what detailed routing can
fill; detailed routing left no violation.

.. image:: ../doc/images/siso_top_3.0.png
   :width: 600
   :alt: routed siso_top of release 3.0

What we read from the trial:

- Spine height. The middle cut carries 767 horizontal wires, fewer than the
  plan's estimate of about 1,020, against about 2,400 tracks on M2, M4 and
  M6 in 38.88 um. The spine's cells placed without trouble. The spine was
  kept at 39.0 um, the most that fits 848 rows with the 3.0 um top margin.
- Macros. R0 with the pin edge west leaves a 13 um strip beside each
  boundary macro's pins, and the routed top has no router violation. The read
  data leave over the lower tile row on M7 (the picture shows the vertical
  bundles in the three channels' columns) and the spine is crossed on M4 and
  M6.
- Bit mapping. In both trial formulations the worst boundary path kept more
  than 100 ps at SS in either direction, so the mapping of bits to macros
  was left as it is. As built, the worst write keeps 84.5 ps.
- Boundary schedule. No stage was added (design review L2): no boundary path
  needs one, and the top RTL stays 2.2's, so the function, the chains and the
  hazards of 2.2 are unchanged.
- Skew. The first formulation met the 100 ps skew bound with 5.4 ps to spare.
  The latest registers were the boundary unit's read captures of tile 2, at
  480.4 ps against a mean of 403.8 ps. The per-tile registers of the boundary
  unit (read captures, pending and hold registers) had spread between the
  band and the spine, up to 130 um apart, and the gated branch of tile 2's
  captures ended in a 6x buffer that took 80.7 ps. A tree repair on the
  placed tree changed the estimated skew from 55.1 to 54.7 ps only, and was
  dropped. The second formulation fences each tile's boundary registers into
  a 6.48 um strip of the spine beside that tile's pins (``PLACE_REGIONS``),
  where the plan has them. That brought the flat skew to 82.9 ps at SS and
  gave the boundary paths more room, while flat hold at FF on a tile-internal
  path fell from 7.2 to 4.3 ps.

The layout as built moved the eight sequencer spare points out of the
strips, where the trial's second formulation had left some of them; nothing
else changed. Its flat skew at SS is 35.7 ps against the trial's 82.9 ps. No
run traced which registers set the trial's skew, so the cause of that drop
is not established; the figure that counts is the release run's.

Implementation
--------------

The 3.0 top is built by ``make lower-top`` from committed files: the 2.2
sources copied to ``build/3.0`` (no 3.0 patch), the 2.2 tile from the 2.2
stages in ``build/2.2`` after its three sums pass, and the top's stages with
the grade's, 2.2's and 3.0's settings. Synthesis gives 2.2's netlist
(``synth/netlist.v`` c047ce132ce74f9d, 13,915 cells). Every stage ran at
1.000 ns with ``THREADS=8``:

- floorplan: 848 rows, 95,912 um2, the 19 macros in their regions (the
  floorplan check's ``boundary_srams`` rule), 20 spare groups of 7 gates and
  2 tie cells placed and fixed at the sequencer, the AHB register file and
  the output path;
- placement with the eight fenced strips: +74.0 ps at SS;
- scan: 48 chains, the top's own chains 40 to 46 of 849 to 851 flops and
  chain 47 of 612 (hclk);
- clock tree: the grade's trunk, ending at the die's middle since the spine
  holds no SRAM, with every SRAM's clock pin hung on the register tree;
- routing: first routes 15,241 tracks over, none after eight extra rounds;
  route stage +59.5 ps setup at SS, +6.9 ps hold at FF, 33,577 cells (19,172
  buffers), 5,135.8 um2, no router violation;
- finish: GDS, abstract LEF and a timing view for each corner, each written
  in a session of its own.

Checks on 3.0
-------------

Run first with ``make project-checks-3.0 lower-checks THREADS=8`` on a copy
of the release run's ``build/2.2`` and ``build/3.0`` made at 18:40, whose
``final.def``, ``final.gds`` and netlists have the same sums as the release
run's (below). The release run's own checks printed the same lines:

.. code-block:: text

   func  slow setup    11.4 ps  tns      0.0 ps  hold    13.9 ps  skew   35.7 ps
   func  fast setup   223.8 ps  tns      0.0 ps  hold     5.6 ps  skew   29.7 ps
   shift slow setup  4228.8 ps  tns      0.0 ps  hold    13.9 ps  skew   35.7 ps
   shift fast setup  4577.4 ps  tns      0.0 ps  hold     5.6 ps  skew   29.7 ps
   PASS  flat-timing (3.0)
   SCAN PASS siso_tile: 5 chains, 4679 flops, 1178 shifts
   SCAN PASS siso_top: 48 chains, 43999 flops, 1178 shifts
   PASS  scan-sim (3.0)
   RESET PASS: 183 checks      (RTL and netlist)
   PASS  reset-sim (3.0)
   PASS  siso_top/channels            widest channel 11.97 um (at most 12)
   PASS  siso_top/boundary_srams      3 fakeram7_64x256 in the three gaps of the south band, one each
   PASS  siso_top/scan_chains         48 chains, top chains of 851/851/851/851/851/851/849/612 flops
   PASS  siso/slvt_share              3.5% of 202273 cells over 8 tiles and the top (at most 32%)
   PASS  target-checks (3.0)
   compare_placement: the die width and 170 south pins compared, 0 differences
   140 spare gates and 40 tie cells in 20 groups, 40 spare nets, 0 gates used and 140 free

The west pins have no check of their own. Read once from the release run's
``final.def`` files, the 187 west pins of 3.0, taken from north to south,
come in the same order as 2.2's; this reading is not a committed check.

The flat setup path at SS is the 2.2 tile's own (+11.4 ps, as in 2.2). The
worst flat hold at FF, +5.6 ps, is the hclk path from the port
``ahb_haddr[10]`` to ``u_ahb_regs.data_address_q[8]``, whose west pin moved
with the spine (2.2: +7.2 ps, inside a tile). The boundary paths of the
routed top (``make lower-boundary-paths BOUNDARY_STAGE=final``):

.. code-block:: text

   macro                        side     setup_ss    hold_ff  wire_um
   u_boundary.u_sram0           read        151.9      201.1    351.7
   u_boundary.u_sram0           write        84.5       56.4    201.2
   u_boundary.u_sram1           read        189.3      227.8    254.3
   u_boundary.u_sram1           write        86.6       46.9     99.0
   u_boundary.u_sram2           read        227.4      237.2    270.7
   u_boundary.u_sram2           write        87.7       65.6    203.8

``wire_um`` is the Manhattan distance between the worst setup path's start
and end pins.

Sign-off figures
----------------

The top's figures in ``runs/signoff.csv`` come from two working runs of the
command on the same copy: a whole run with ``--record`` (26 passed; power,
ir, levels and goals failed only because no ``siso_tile_2.2`` report was in
the working build yet), and, after a working ``siso_tile_2.2`` run (SIGNOFF
PASS, 29 passed, 8.318 mW), a run of power, ir, levels and goals with
``--record``, which wrote ``power_mw``. Commit 1c87708 holds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 3.0
   * - top setup at SS, hold at FF
     - +63.9, +8.9 ps
     - +53.6, +5.6 ps
   * - block power at TT on the whole workload (7,955.51 ns)
     - 122.97 mW
     - 123.67 mW (goal 125.0)
   * - top's own instances (SRAM Liberty power included), clock
     - 36.93, 2.42 mW
     - 37.62, 2.46 mW
   * - static IR drop, top grid (VDD, VSS)
     - 0.71%
     - 0.94%, 1.20% (limit 2.0%)
   * - top cell area, wire length
     - 4,468.7 um2, 589,936 um
     - 5,135.8 um2, 678,862 um
   * - die area
     - 103,532 um2
     - 95,912.5 um2 (locked goal at most 96,000; own goal 95,912.0 to 95,913.0)
   * - bench: steps per cycle, end to end, stall latency
     - 7.387, 6.402, 4
     - 7.387, 6.402, 4

The block takes 0.70 mW more than 2.2, all of it in the top's own
instances: the top's cell area grew by 667 um2 (15%) and its routed wire by
15%. The added power was not split by unit or cone.

Release run
-----------

The release run is ``make -k -j 3 signoff RELEASE=1 THREADS=8
SIGNOFF_JOBS=6`` in one clean clone of commit 34d871c with an empty build
folder, then ``make handoff-3.0 THREADS=8``. It started at 18:19. At 20:46,
before any 3.0 sign-off had started, the clone was brought to commit 1c87708,
which adds only the 3.0 top's recorded figures to ``runs/signoff.csv``; no
build input changed. ``make signoff`` ended at 23:24 with exit status 0
(305 minutes), and ``make handoff-3.0`` wrote 21 files with their sizes and
SHA-256 in the manifest, the tile's being the 2.2 tile's, and exited 0.
Under ``-j 3`` the 850 MHz chain (1.0, 1.1) ran beside the 1 GHz one (2.0,
2.1, 2.2), whose sign-offs follow each other, and the ``siso_top_2.2`` and
``siso_top_3.0`` sign-offs ran side by side after ``siso_tile_2.2``.

The verdict lines of the sign-off command, in the order they came:

.. code-block:: text

   SIGNOFF PASS siso_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS siso_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS siso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS siso_tile_2.1: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS siso_tile_1.1: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS siso_top_2.1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS siso_top_1.1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS siso_tile_2.2: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS siso_top_3.0: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS siso_top_2.2: 31 passed; not applicable: frozen, antenna, rebuilt

Sign-off of 1.1 to 3.0 ran with ``--release``. The project's checks in the
same run:

.. code-block:: text

   PASS  flat-timing, scan-sim, reset-sim, target-checks   (1.0, 1.1, 2.0, 2.1, 2.2, 3.0)
   PASS  grade-checks, grade-frame, abstract-check-1.1, spin-checks, recovery-checks
   PASS  lower-checks   (the 2.2 tile's three sums, lower-frame, the spare count)
   PASS  release-sums   (all 23 lines of runs/release.sha256 and runs/release-2.2.sha256: OK)

The 3.0 top's figures in this run equal those recorded from the working runs
(``runs/signoff.csv``): setup +53.6 ps at SS, hold +5.6 ps at FF,
123.67 mW on the whole workload, IR drop 1.20%. The layouts equal
the working copies', whose figures are given above:

.. list-table::
   :header-rows: 1

   * - File of ``build/3.0``
     - SHA-256, first 16 digits
   * - ``siso_top/synth/netlist.v``
     - c047ce132ce74f9d (2.2's)
   * - ``siso_top/final.def``
     - 98bb21a2db4cee4b
   * - ``siso_top/final.gds``
     - ec05d456c207f767

Memory in use on the machine, sampled every 30 s, peaked at 33.3 GB (19:17),
while a working sign-off and a CI run ran beside the release run.

CI
--

``.ci/run`` with an empty ``HOME`` passed on clean clones of commit 34d871c
(25 passed, 0 failed, 1,082 s) and of commit 8a0f35f (25 passed, 1,131 s),
each beside the release run, and of commit 892ce98, which records the
release run (25 passed, 0 failed, 934 s, alone on the machine).

Left open
---------

- The top's hold slack at FF is +5.6 ps, against +8.9 ps in 2.2, on the hclk
  path from the west pin ``ahb_haddr[10]`` to
  ``u_ahb_regs.data_address_q[8]``. Flat hold at FF is the same path; inside
  the tiles it is +6.5 ps or more.
- The block's power is 0.70 mW above 2.2's, all in the top's own instances,
  and was not split by unit or cone.
- The drop of flat skew from the second formulation (82.9 ps) to the layout
  as built (35.7 ps), which differ only in the spare points, was not traced.
- No congestion picture was made; the trials' layout pictures were not kept.
- The west pins' order is held by the pin stage alone; it was read once
  against 2.2's, and no committed check holds it.
- Still open from 2.2, with the tile that 3.0 reuses: no delay simulation of
  a BMU (the 10% rule kept the four-stage form); the 2.2 top's own power
  0.23 mW above 2.1's; tile hold +7.3 ps at FF; the mutant survivors tile
  #107 and top #1 and #97 (3.0's top RTL is 2.2's, so its mutants are 2.2's);
  E4 of the 2.1 review (the 2.1 tile abstract blocks 4.20 um2 more of M3
  than 2.0's, and no M1 and M2 route was possible); typical-only SRAM views, DRC on sampled windows, no metal fill and no
  dynamic IR.
