Runs
====

One row for each run that decided something. Slack is the worst at SS for
setup and at FF for hold, in ps. Records of the deciding runs stand beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, W = 16
     - tile
     - placement, ideal clocks
     - +32.0
     - 0
     - +9.2
     -
     -
     - 2,557 (synthesis)
     - ``first-synthesis.rst``
   * - first synthesis, W = 24
     - tile
     - placement, ideal clocks
     - +21.1
     - 0
     - +8.8
     -
     -
     - 2,828 (synthesis)
     - ``first-synthesis.rst``
   * - top on a tile stand-in
     - top
     - placement, ideal clocks
     - +11.1
     - 0
     -
     -
     -
     -
     - ``../flow/siso_top/README.rst``
   * - tile back end
     - tile
     - route
     - +28.3
     - 0
     - +8.8
     - 0
     - 0 router markers
     - 3,121
     - ``../flow/siso_tile/back_end.rst``
   * - tile sign-off, commit 6ea33ec
     - tile
     - sign-off, PASS
     - +36.1
     - 0
     - +8.7
     - 0
     - 0
     - 3,121
     - ``tile-signoff.rst``
   * - top, first routed sign-off
     - top
     - sign-off, FAIL
     - +80.9
     - 0
     - +9.0
     - 0
     - 7,774 end-of-line markers at the tile edges, 2 M5 spacing
     - 4,547
     - ``top-signoff.rst``
   * - top, tile edge shapes and port buffers
     - top
     - route
     - +89.9
     - 0
     - +10.3
     - 0
     - 0 router markers
     - 4,774
     - ``top-signoff.rst``
   * - flat timing, both levels
     - tile and top
     - routed netlists and parasitics
     - +28.3
     - 0
     - +8.8
     -
     -
     -
     - ``top-signoff.rst``
   * - top sign-off, commit 73dea1c
     - top
     - sign-off, PASS
     - +104.5
     - 0
     - +10.0
     - 0
     - 0
     - not recorded (33,130 placed cells)
     - ``top-signoff.rst``
   * - clean-checkout ``make signoff``, commit b3ae0df
     - tile and top
     - sign-off, PASS at both levels; target checks fail
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - tile 61.9% of its core (missed)
     - ``top-signoff.rst``
   * - W = 24 tile, run 1
     - tile
     - route
     - +36.2
     - 0
     - +7.1
     - 0
     - 0 router markers
     - 3,452.4
     - ``tile-w24.rst``
   * - W = 24 tile, run 2, fixed outline
     - tile
     - route
     - +20.9
     - 0
     - +10.0
     - 0
     - 0 router markers
     - 3,411.4
     - ``tile-w24.rst``
   * - W = 24 tile sign-off, first
     - tile
     - sign-off, FAIL (record only)
     - +25.7
     - 0
     - +9.7
     - 0
     - 0
     - 3,411.4
     - ``signoff-w24.rst``
   * - W = 24 tile sign-off, with ``--record``
     - tile
     - sign-off, PASS
     - +25.7
     - 0
     - +9.7
     - 0
     - 0
     - 3,411.4
     - ``signoff-w24.rst``
   * - W = 24 top
     - top
     - route
     - +45.3
     - 0
     - +10.8
     - 0
     - 0 router markers
     - 4,632.6
     - ``signoff-w24.rst``
   * - W = 24 top sign-off, with ``--record``
     - top
     - sign-off, PASS
     - +58.2
     - 0
     - +10.3
     - 0
     - 0
     - 4,632.6
     - ``signoff-w24.rst``
   * - clean-checkout ``make signoff``, commit 0ce6e41
     - tile and top
     - sign-off, PASS at both levels; own checks pass
     - tile +25.7, top +58.2
     - 0
     - tile +9.7, top +10.3
     - 0
     - 0
     - tile 3,411.4, top 4,632.6
     - ``signoff-w24.rst``
   * - clean-checkout ``make signoff``, commit 9df9be9
     - tile and top
     - sign-off, PASS at both levels; own checks and ``make handoff`` pass
     - tile +25.7, top +58.2
     - 0
     - tile +9.7, top +10.3
     - 0
     - 0
     - tile 3,411.4, top 4,632.6
     - ``signoff-w24.rst``
   * - W = 24 flat timing
     - tile and top
     - routed netlists and parasitics
     - +20.9
     - 0
     - +10.0
     -
     -
     -
     - ``signoff-w24.rst``
   * - release 1.0, clean-checkout ``make signoff``, commit 7a51e74
     - tile and top
     - sign-off, PASS at both levels; own checks pass
     - tile +25.7, top +58.2
     - 0
     - tile +9.7, top +10.3
     - 0
     - 0
     - tile 3,411.4, top 4,632.6
     - ``release-1.0.rst``
   * - release 1.0, ``signoff run --release``, commit 7a51e74
     - tile and top
     - release sign-off, PASS at both levels; ``make handoff`` passes
     - tile +25.7, top +58.2
     - 0
     - tile +9.7, top +10.3
     - 0
     - 0
     - tile 3,411.4, top 4,632.6
     - ``release-1.0.rst``
   * - tile ECO of release 1.1 on the routed 1.0 tile, commit c04425c
     - tile
     - ECO stage, sign-off without --release: PASS but the unnamed faults
       (named afterwards); top OPEN on the pending frozen table
     - +25.7
     - 0
     - +9.7
     - 0
     - 0
     - 3,411.7
     - ``release-1.1.rst``
   * - release 1.1, ``make -k signoff RELEASE=1``, commit 7d72c1c
     - tile and top
     - release sign-off: tile PASS; top FAIL on the pending frozen table
       alone; 1.1 project checks pass; ``make handoff-1.1`` passes
     - tile +25.7, top +58.2
     - 0
     - tile +9.7, top +10.3
     - 0
     - 0
     - tile 3,411.7, top 4,632.6
     - ``release-1.1.rst``
   * - release 1.1, ``make -k signoff RELEASE=1``, commit f04a160
     - tile and top
     - release sign-off: tile PASS, top PASS with its frozen table judged
       against a database of the 1.0 DEF; 1.1 project checks pass; ``make
       handoff-1.1`` passes
     - tile +25.7, top +58.2
     - 0
     - tile +9.7, top +10.3
     - 0
     - 0
     - tile 3,411.7, top 4,632.6
     - ``release-1.1.rst``
   * - 2.0 trial 0, 1.1 RTL at 1.000 ns on the 1.0 tile outline
     - tile
     - routing
     - +15.9
     - 0
     - +8.7
     - 0
     - 0
     - 3,561.4
     - ``release-2.0.rst``
   * - 2.0 trial 0, top with the 1.1 tile's views at 1.000 ns
     - top
     - routing
     - +31.7
     - 0
     - +10.0
     - 0
     - 0
     - 4,522.6
     - ``release-2.0.rst``
   * - 2.0 trial 2, grade RTL on the 1.0 tile outline
     - tile
     - routing
     - +15.0
     - 0
     - +9.3
     - 0
     - 0
     - 3,691.2
     - ``release-2.0.rst``
   * - 2.0 trial 3, grade RTL on 92.286 x 69.120 um, commit 4abc714
     - tile and top
     - GDS; project checks: flat timing failed on the 1.0 SDC, 12 west pins
       moved, chains of 1,045 flops; tile sign-off FAIL on record alone
     - tile +26.7, top +86.2
     - 0
     - tile +10.1, top +10.7
     - 0
     - 0
     - tile 3,687.9, top 4,541.3
     - ``release-2.0.rst``
   * - release 2.0, ``make -k signoff-2.0 RELEASE=1``, commit 924cfaf
     - tile and top
     - release sign-off: tile PASS, top PASS; 2.0 project, drop-in and
       spare-cell checks pass; ``make handoff-2.0`` passes
     - tile +34.2, top +73.1
     - 0
     - tile +9.8, top +8.6
     - 0
     - 0
     - tile 3,687.9, top 4,537.5
     - ``release-2.0.rst``
   * - every release, ``make -k signoff RELEASE=1``, commit 09cfaa3
     - 1.0, 1.1 and 2.0, tile and top
     - six sign-offs PASS (1.1 and 2.0 under ``--release``); project checks
       of each release pass; 1.0 and 1.1 sums repeated
     - 2.0 tile +34.2, top +73.1
     - 0
     - 2.0 tile +9.8, top +8.6
     - 0
     - 0
     - 2.0 tile 3,687.9, top 4,537.5
     - ``release-2.0.rst``
   * - 2.1 tile ECO on the routed 2.0 tile (10 spares, route on M2 and M3)
     - tile
     - ECO route, finish; sign-off PASS (29 passed) with ``--record``
     - +34.2 (new carry +40.8)
     - 0
     - +9.8
     - 0
     - 0
     - 3,687.9
     - ``release-2.1.rst``
   * - 2.1 top ECO on the routed 2.0 top (7 spares)
     - top
     - ECO route, finish; sign-off with ``--record``: all passed but power,
       IR and levels, run before the tile's report existed
     - +73.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,537.5
     - ``release-2.1.rst``
   * - release 2.1, two clean clones of commit e0864ea side by side
     - 1.0, 1.1, 2.0 and 2.1, tile and top
     - eight sign-offs (1.1, 2.0 and 2.1 under ``--release``); project checks
       of each release; 1.0, 1.1 and 2.0 sums repeated; 2.1 sums equal the
       working runs'
     - 2.1 tile +34.2, top +73.4
     - 0
     - 2.1 tile +9.8, top +9.2
     - 0
     - 0
     - 2.1 tile 3,687.9, top 4,537.5
     - ``release-2.1.rst``
   * - 2.2 trials: five-stage tile with the 2.2 tree, four-stage tile with
       the grade's tree
     - tile
     - route, finish; sign-off power, slack and clocks: 9.035 and 8.421 mW
     - +23.6, +16.2
     - 0
     - +10.2, +9.8
     - 0
     - 0
     - 3,688.9, 3,570.1
     - ``release-2.2.rst``
   * - 2.2 tile and top from synthesis (four-stage BMU, 2.2 trees)
     - tile and top
     - route, finish; tile sign-off PASS (28 passed) with ``--record``, top
       with ``--record``: all passed but levels (the working tile folder
       held a run failed on the record); 8.32 and 122.97 mW
     - tile +20.3, top +63.9
     - 0
     - tile +7.3, top +8.9
     - 0
     - 0
     - tile 3,560.1, top 4,468.7
     - ``release-2.2.rst``
   * - every release, ``make -k -j 2 signoff RELEASE=1``, commit c640e77
     - 1.0, 1.1, 2.0, 2.1 and 2.2, tile and top
     - ten sign-offs PASS (1.1 to 2.2 under ``--release``); project checks
       of each release pass; 17 sums of 1.0 to 2.1 repeated; 2.2 layouts
       equal the working ones; ``make handoff-2.2`` passes
     - 2.2 tile +20.3, top +63.9
     - 0
     - 2.2 tile +7.3, top +8.9
     - 0
     - 0
     - 2.2 tile 3,560.1, top 4,468.7
     - ``release-2.2.rst``
   * - 3.0 floorplan trial, first formulation: 2.2 top RTL, boundary SRAMs
       in the band, 848 rows
     - top
     - route, finish; flat timing (skew 94.6 ps at SS) and project checks
     - +76.7
     - 0
     - +10.4
     - 0
     - 0
     -
     - ``release-3.0.rst``
   * - 3.0 trial, second formulation: boundary registers fenced into strips
     - top
     - route, finish; flat timing (skew 82.9 ps at SS) and project checks
     - +92.6
     - 0
     - +10.8
     - 0
     - 0
     -
     - ``release-3.0.rst``
   * - every release, ``make -k -j 3 signoff RELEASE=1``, commit 34d871c
       (brought to 1c87708 before the 3.0 sign-off)
     - 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0, tile and top
     - eleven sign-offs PASS (1.1 to 3.0 under ``--release``); project checks
       of each release pass; all 23 sums repeated; 3.0 layouts equal the
       working copies; ``make handoff-3.0`` passes
     - 3.0 top +53.6
     - 0
     - 3.0 top +5.6
     - 0
     - 0
     - 3.0 top 5,135.8
     - ``release-3.0.rst``
   * - 3.0 repair, first tile and top from the repaired sources
     - tile and top
     - tile sign-off PASS (28 passed) at 59.2%, over the utilization
       target; top route stopped on 8 nested V6 vias, then setup -5.1 ps at
       SS (sign-off slack check), +14.8 ps after the sizing ECO; the top's
       sign-off failed clocks (port skew 60.9 ps) and was stopped
     - tile +25.6, top -5.1
     - -0.0097
     - tile +9.7, top +11.0
     - 0
     - 8 V6, then 0
     - tile 3,588.2, top 5,206.4
     - ``repair-3.0.rst``
   * - 3.0 repair with the tile's recovery pass
     - tile and top
     - route, finish; tile sign-off PASS (28 passed), top PASS (30 passed),
       both with ``--record``; project checks pass
     - tile +17.8, top +63.6
     - 0
     - tile +9.0, top +9.8
     - 0
     - 0
     - tile 3,572.1, top 5,151.2
     - ``repair-3.0.rst``
   * - 3.0 release run in a clean clone, commits 0f2a5f4 and 0672f3f
     - every layout of 1.0 to 3.0; sign-off of 3.0
     - every layout of 1.0 to 2.2 rebuilt, all 23 sums repeated; 3.0 tile
       and top built, equal to the working layouts; ``siso_tile_3.0`` (29
       passed) and ``siso_top_3.0`` (31 passed) PASS under ``--release``;
       3.0 project, south-edge and spare checks pass; ``make handoff-3.0``
       passes
     - tile +17.8, top +63.6
     - 0
     - tile +9.0, top +9.8
     - 0
     - 0
     - tile 3,572.1, top 5,151.2
     - ``repair-3.0.rst``
