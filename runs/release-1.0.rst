Release 1.0
===========

Release 1.0 is commit 7a51e74. Its release run was made in a clean checkout
of that commit (a fresh clone, with ``build/`` an empty folder), with
``THREADS=8``, in this order:

1. ``make signoff THREADS=8``: both levels from synthesis to GDS, the
   sign-off command on the tile and then on the top, and the project's own
   checks (58 minutes, exit 0).
2. ``signoff run signoff/siso_tile.toml --release -j 8`` and then
   ``signoff run signoff/siso_top.toml --release -j 8``, each into its own
   folder, on the layouts that step 1 built.
3. ``make density`` and ``make handoff`` in the same checkout.

CI (``make ci`` from ``.ci/run``, with an empty HOME) then passed on a clean
clone of commit 054f70e, which adds this record: 12 passed, 0 failed, in 18
minutes.

The locked limits of both levels hold the outline as a goal on
``die_area_um2``, which the goals check judged at both levels, and
``signoff/pending`` is empty, so nothing was open.

Verdicts
--------

Step 1, ``make signoff``::

    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS siso_top: 30 passed; not applicable: frozen, antenna, rebuilt,
    faults
    PASS  flat-timing
    PASS  scan-sim
    PASS  reset-sim
    PASS  target-checks

Step 2, ``signoff run signoff/siso_tile.toml --release``::

    PASS  slack        30 of 30 items passed, 105 s
    PASS  gatesim      24 of 24 items passed, 638 s
    PASS  drc          3 of 3 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 739 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults

Step 2, ``signoff run signoff/siso_top.toml --release``::

    PASS  slack        42 of 42 items passed, 146 s
    PASS  gatesim      24 of 24 items passed, 716 s
    PASS  ir           2 of 2 items passed, 915 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1906 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS siso_top: 30 passed; not applicable: frozen, antenna, rebuilt,
    faults

Both release runs wrote ``release: true`` into their ``report.json``. The
tile's run took 12 minutes and the top's 32.

The record check compares each run's main figures with
``runs/signoff.csv``; all were within its 2%, so no figure was renewed.

Figures
-------

Each figure below is from the release run of commit 7a51e74. We compared
each with the README's figures, which came from the layouts of commit
7eba656 and the clean runs of commits 0ce6e41 and 9df9be9: none moved, to
the digit that the README gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Source
   * - setup slack, worst corner
     - +25.7 ps
     - +58.2 ps
     - sign-off slack
   * - hold slack, worst corner
     - +9.7 ps
     - +10.3 ps
     - sign-off slack
   * - die area
     - 5,880.5 um2 (goal 5,880 to 5,881)
     - 103,531.7 um2 (goal 103,531 to 103,533)
     - sign-off goals
   * - cell area
     - 3,411.4 um2
     - 4,632.6 um2 (top cells only)
     - sign-off figures
   * - synthesized cells
     - 17,488
     - 13,899 (top only)
     - sign-off figures
   * - power at TT on the workload
     - 6.91 mW
     - 106.7 mW (each tile at its own 6.91 mW)
     - sign-off power
   * - static IR drop
     - 0.37%
     - 0.76% (bumps on a 50 um pitch)
     - sign-off ir
   * - bench: steps per cycle, end to end, stall latency
     - 7.405, 6.415, 4 cycles
     - 7.405, 6.415, 4 cycles
     - sign-off bench
   * - mutants caught, general and control
     - 30/30, 19/20
     - 30/30, 19/20
     - sign-off mutants
   * - flat timing, func mode
     - setup +20.9 ps (SS), hold +10.0 ps (FF), skew 39.1 ps (SS) and
       28.2 ps (FF)
     -
     - ``make flat-timing``
   * - scan shift
     - 5 chains, 4,655 flops
     - 48 chains, 43,807 flops
     - ``make scan-sim``
   * - four-state reset simulation
     - 183 checks passed, RTL and netlists
     -
     - ``make reset-sim``
   * - routed utilization
     - 58.4% (target 58 +- 1)
     -
     - ``make target-checks``
   * - SLVT share
     - 1.9% of 19,473 cells
     - 0.0% of 31,290 cells; 1.5% over the block
     - ``make target-checks``
   * - clock insertion delay, SS/TT/FF
     -
     - 418.8, 317.5, 259.7 ps
     - views stage

Hand-off
--------

``make handoff`` in the same checkout, after the release runs, collected
21 files into ``build/handoff``. Its manifest (size in bytes and
SHA-256 of each file):

::

    integration.rst                       13824  b8ed861175a4c8d9b132e5ee092ee7d03ab4d9b86ee2521383b4feeb1630888d
    interface.rst                          8478  dbfd61c07fed7212684097d480dba112289951003b73cefbfb198bd726d46fa2
    siso_tile/siso_tile.gds            25678304  4ac6e116b8cb7fe9aa1633fedf1262126f55b4643419a56ee4bc0b6b7287c36f
    siso_tile/siso_tile.lef              785921  23d4f0c0b61fe16343e8223661bc907c50b9cb46e5c6a868eaf795c040b74482
    siso_tile/siso_tile.spef           18809627  a9886b0dece3a0bf968db5f7aa72f268044f9aa1b3c68ca5c92975e1ca48d8cb
    siso_tile/siso_tile.v               2510528  b5526c4ec2e3a1f6be9173d2649a5c00d52671ea88835d28f00339b36e239580
    siso_tile/siso_tile_fast.lib        1390585  da525e5af12b0af3d38a51aae0666e583dc4ba7a5a372dfeff24d96743806347
    siso_tile/siso_tile_func.sdc           2390  8f33b2e6a301eed12482dfc2b8eceae0e2c52ee8bd7cf1403061e7c0dc082fee
    siso_tile/siso_tile_shift.sdc          1465  ac59fb81fd18a9e10bd604b1b26d826d34c84f3c5e0d7c61d44749285f8c44a3
    siso_tile/siso_tile_slow.lib        1389570  fd827f8b5f766514c8d4b6c1bdc27a10754d3f5c678a42f568d61241fa4eadd7
    siso_tile/siso_tile_typical.lib     1410557  ccf2fa44bf5f057d6cb572ca40b71d119e2c5773dda9631cc9a4dd99f4ec9964
    siso_top/siso_top.gds              86588936  0af81c593ebce3c284f80f36086e8ee9eaddebb0ecdcdcd01b3c37d2b6b4f95a
    siso_top/siso_top.lef               7427477  c6af8e499d4fc4042916364b453559ba69a1a3762c46d4cdc0294592abb3cb9d
    siso_top/siso_top.spef             64437209  0e3aee30c8efbdeb6d120addb8c88c407ab4146aa343fdfd077e29e0e0510489
    siso_top/siso_top.v                 3566289  a32e5e525f3d49b8b9ab001cd8f9ed8c83717582369e1aa1fbb66b767ce3590b
    siso_top/siso_top_fast.lib           989306  5e7788411d85806974d45687d3e74e96e9702f9ae3d9830e91d44146d2af9e45
    siso_top/siso_top_func.sdc             4090  c53113997926377ad7c5c8a8dce5dc824d3f1d9040c65d6d052b01642b53017e
    siso_top/siso_top_shift.sdc            3574  319459c43853a8022bdc6b0c33be5a210c226ed75bf69bea3f9ee9969f78c21e
    siso_top/siso_top_slow.lib           975848  3b5c1a6df5ea9aa327948ccbf1e5be01c0e2b109e0af86aee3d5cabc47f1f6a1
    siso_top/siso_top_typical.lib        983765  df4893a4ade677799801cc9e1f1723ba658cab674663d212f37ac860fe013988
    south_pins.rst                        10348  1d87042f9e5f6d137979ab9002019f58e0728e586ef6121ef8f744dcc4090107

What rests on an estimate
-------------------------

- SRAM timing and power: the kit gives the SRAMs typical views only, so
  every path and every power figure that crosses an SRAM pin is an estimate
  (the sign-off slack and power checks say so in their notes).
- The SRAMs have no layout in the kit: the block's GDS holds empty cells for
  them, and the DRC and LVS checks take them as their LEF pins.
- The DRC deck ran on a sample of each die's windows (36 of 70 at the tile,
  210 of 1,050 at the top), as the sign-off command draws them.
- The rtl check's proof leaves 386 of the tile's 14,134 compare points to
  20,000 random cycles.

Surviving mutants
-----------------

- tile #107, ``run_q`` stuck at 1 in the enable of the ``bnd_in`` register:
  the top holds ``bnd_in`` through a stall, so reloading it changes nothing
  at the ports.
- top #97, ``product_valid`` of a forward branch-metric unit leaving reset at
  1: the stray step is overwritten, because no pass starts within 512 cycles
  of reset.

Placed density of the top
-------------------------

``make density`` on the release checkout's placed top wrote
``doc/images/siso_top_density.png`` (whole block, bins of 8 um),
``siso_top_spine_density.png`` and ``siso_top_south_density.png``, byte for
byte the committed pictures. The
table gives the standard-cell area over the row area, taps apart; the tiles,
the SRAMs and their halos hold no rows and count in neither. Columns follow
the tiles: column 0 from the core's west edge to tile 1, column 3 from tile
3 to the east edge.

.. image:: ../doc/images/siso_top_spine_density.png
   :width: 600
   :alt: placement density of the top's spine, bins of 8 um

.. image:: ../doc/images/siso_top_south_density.png
   :width: 600
   :alt: placement density of the top's south band, bins of 8 um

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells
     - Taps
   * - whole core
     - 36,137
     - 12.7%
     - 0.9%
   * - spine (118.80 to 180.90 um)
     - 18,260
     - 20.2%
     - 0.4%
   * - spine, column 0
     - 6,292
     - 15.9%
     - 0.3%
   * - spine, column 1
     - 3,609
     - 36.1%
     - 0.6%
   * - spine, column 2
     - 2,792
     - 34.2%
     - 0.7%
   * - spine, column 3 (east end)
     - 5,567
     - 7.8%
     - 0.4%
   * - south band (1.08 to 55.08 um)
     - 13,647
     - 6.4%
     - 0.8%
   * - south band, columns 0 to 3
     - 3,675, 3,468, 3,466, 3,038
     - 3.2%, 10.0%, 7.9%, 4.3%
     - 0.7 to 0.9%

The top's core is set by its eight tiles, so its own cells fill only 12.7%
of its rows, and the placer at a density of 0.60 packs them where their
nets pull. In the spine they gather at the west end, beside the west-edge
pins (AHB-Lite, clocks, resets and scan, y 120.8 to 178.9 um), and around
the three boundary SRAMs in columns 1 and 2. The east end of the spine
(column 3, 7.8%) has no pin and no macro of its own. Its empty area holds no
keep-out, only the floorplan's taps and row-end cells: it is room that the
placer did not need and did not spread cells into. In the south band the
cells sit in the gaps of the SRAM pairs, where the floorplan puts the hold
buffers of the SRAM inputs, and in a strip along the band's north edge,
below the lower tiles.

Global route of the top (route stage log): no overflow on any layer, 8.8%
of the routing resources used overall and 14.7% on M4, the busiest layer.
The tightest area, (143.6, 130.0) to (145.9, 132.2) um, lies at the west
pin edge of the first boundary SRAM and is at 121% of what detailed routing
can fill; 2.7% of the die is above 100%. Detailed routing there closed with
no violation (the sign-off routing and drc checks pass).
