Release 3.0, repair of the registers and crossings
==================================================

After its first sign-off, release 3.0 was found to break the requirements,
the AHB protocol or its own interface in five ways. All five needed RTL
changes, so we mended them in the 3.0 sources, built both levels again and
signed them off again. The first 3.0 layout and its release run stay
recorded in ``release-3.0.rst``.

Faults and causes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Cause
     - Mend (``lower/rtl``)
   * - negative ties of the extrinsic scaling rounded away from zero
       (X = -27 at n = 4 gave -14 for -13)
     - the 2.1 tie term in ``siso_extrinsic``, carried by the 2.2 tile
     - the 3.0 sources leave out the 2.1 patches: half up at every tie, and
       0x010 unmapped as in 1.0 to 2.0
   * - ``ahb_hreadyout`` low and ``ahb_hresp`` high after ``hresetn`` fell,
       until the next ``hclk`` edge
     - both reset synchronously in ``siso_ahb_regs``
     - both flops take ``hresetn`` as an asynchronous clear and set
   * - the top built with WINDOW = 16 ran its tiles at 24
     - ``siso_top`` had a WINDOW parameter that reached the sequencer and
       the boundary unit only
     - WINDOW is a local parameter of the top from ``siso_pkg``, and every
       unit's default is ``siso_pkg::WINDOW``
   * - a remembered commit ran the frame on a table torn between two
       writes
     - ``siso_table_crossing`` loaded ``hold_q`` from the TABLE registers at
       launch, also for a commit remembered since its write
     - a pending register per crossing takes the table at a commit that
       cannot launch
   * - the core left without tables after two close core resets, or a core
       reset and a fabric reset, and no pass ever started
     - ``siso_status_crossing`` cleared its need flag on any acknowledge
       while the flag was out, one from before a core reset included, and a
       fabric reset could cut the table crossings short after that
     - the need flag stands until both tables have arrived, the core starts
       no handshake until it has seen eight ``hclk`` ticks after its reset,
       and the fabric side waits three ``hclk`` cycles after its own

The tests of ``make repair-tests`` (``tests/repair``) pass on the 3.0 sources
and fail on the 2.2 sources, which hold the first 3.0 top RTL
(``make repair-tests-before``, 18 s and 24 s):

.. list-table::
   :header-rows: 1

   * - Test
     - 2.2 sources
     - 3.0 sources
   * - scaling, every X from -1651 to 1651 at every n
     - 123 outputs differ
     - 26,424 outputs, none differs
   * - hresetn falling at power-up and inside the ERROR response
     - 41 of 41 checks wrong
     - 41 checks right
   * - WINDOW: a ``siso_pkg`` copy at 16, and the top asked for 16
     - the top takes 16 and its frames differ from the model
     - the build refuses the parameter, and the package copy runs bit-exact
   * - two commits back to back, TABLE rewritten 2 to 11 cycles later
     - 11 of 20 trials torn
     - 20 of 20 carry the first table, frames bit-exact
   * - 2,520 pairs of core resets, 40 core and fabric resets
     - 63 and 6 trials without tables
     - none, STATUS[10] at most 58 cycles after the last reset

The sign-off bench of 3.0 is the 2.0 bench with the 1.1 cases, whose 13 runs
pass on the 3.0 RTL. Its fault at both levels is the 2.1 extrinsic unit
(``tests/cases/faults/lower_ties_away.patch``), which that bench must catch.

Stall latency at the tiles
--------------------------

The bench's stall latency is STALL_MAX, which the top's monitor derives from
its own copy of the stall at the tile pins plus two edges for the tile, so a
tile that held late would still read 4. ``make tile-stall`` binds a probe to
every clock gate and register group of each tile and runs the backpressure
(seeds 1 and 2) and stall runs of the sign-off bench on the 3.0 RTL. Counted
from edge 0 of ``siso_stall_chain``, every tile holds from edge 4 in each of
the 2,601 stalls, and ``run_q`` falls at edge 3. A copy whose tiles register
``run`` twice reads 5 and fails, while its STALL_MAX still reads 4
(``make tile-stall-caught``, in CI).

Tile
----

The 3.0 tile is made from synthesis by the 2.2 stages at the 2.2 outline.
The first build routed at 59.2% of the core, over the 58 +- 1% target, so
``target-checks`` failed. Its synthesis left more to repair than 2.2's (TNS
-181.7 ns against -122.5 ns), and the repair on global routes added 3.8 um2
where 2.2's took 18.5 um2 back. A recovery pass after the hold repair now
gives half the paths' spare setup slack back to area (``ROUTE_RECOVER_POWER``,
set in ``lower/flow/siso_tile.tcl``). The same pass without pin swaps reached
only 59.1%.

.. list-table::
   :header-rows: 1

   * - Tile
     - Cell area (um2)
     - Utilization
     - Setup at SS, hold at FF (routed estimate)
     - Sign-off setup, hold
   * - 2.2
     - 3,560.1
     - 58.7%
     - +11.4, +7.2 ps
     - +20.3, +7.3 ps
   * - 3.0, first build
     - 3,588.2
     - 59.2%
     - +17.6, +9.6 ps
     - +25.6, +9.7 ps (SIGNOFF PASS)
   * - 3.0 with the recovery pass
     - 3,572.1
     - 58.9%
     - +8.3, +8.6 ps
     - +17.8, +9.0 ps (SIGNOFF PASS)

The placed 3.0 tile grows 1.8 points to routing, so its settings give
``ROUTED_GROWTH`` 1.8 for the placed check in CI.

Top
---

The top's netlist has 6,869 registers, 300 more than 2.2's: the two pending
registers of 143 flops and the counters and tick of the crossings.

- Route. The first route stopped on 8 cut-spacing violations on V6, all on
  VSS at the east edge of tile 0 (x = 97.2 to 97.6 um, y = 109.5 um). The
  3.0 tile's obstructions on M6 stopped a core strap short of the M7 strap
  above it, and pdngen nested two narrow via arrays inside the array of the
  overlap. ``PDN_DROP_NESTED_VIAS`` (set for 3.0) removes a via array that
  lies inside another of its net on the same cut layer. Two were removed and
  the route was clean.
- Timing. With the first tile, sign-off's slack check read -5.1 ps at SS on
  two input paths (``ext_ready`` to ``u_output.u_skid.count_q[2]`` and
  ``smp_valid`` to ``u_sample_feeder.loading_q``), each behind two or three
  hold buffers from global routes. ``lower/flow/eco.tcl`` sizes the cells on
  paths under 15 ps at SS on the routed database, reroutes their nets and
  fills again, and finish and views read its database. It resized 5 cells
  and gave +14.8 ps. With the recovered tile the routed top keeps +67.5 ps at
  SS, and the ECO changes nothing.
- Clocks. The sign-off on the first tile's layout failed its clocks check:
  21 of 202 port registers lay more than 50 ps from the mean
  (``u_apriori_feeder.ready_q`` at 475.3 ps against 414.4). That run was
  stopped. On the layout with the recovered tile the clocks and slack checks
  passed in a run of their own (setup +63.6 ps, hold +9.8 ps).

Sign-off
--------

Both levels were signed off on the repaired layouts with ``--record``, which
wrote their figures to ``runs/signoff.csv`` (commits 0f2a5f4 and 0672f3f).
The tile run took 14 minutes and the top run 28. The first tile run had
stopped at its faults check, because the fault patch no longer applied to
``lower/lower.mk``. The patch was made again, and both runs were repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - First 3.0 (``release-3.0.rst``)
     - Repaired 3.0
   * - tile setup at SS, hold at FF
     - +20.3, +7.3 ps (the 2.2 tile)
     - +17.8, +9.0 ps
   * - tile power at TT on the workload
     - 8.318 mW
     - 8.233 mW (goal 8.60)
   * - top setup at SS, hold at FF
     - +53.6, +5.6 ps
     - +63.6, +9.8 ps
   * - block power at TT on the workload
     - 123.67 mW
     - 123.22 mW (goal 125.0)
   * - static IR drop, tile and top grid
     - 0.43%, 1.20%
     - 0.45%, 1.18%
   * - top registers, cells, cell area
     - 6,569, 33,577, 5,135.8 um2
     - 6,869, 34,837, 5,151.2 um2
   * - flat setup at SS, hold at FF
     - +11.4, +5.6 ps
     - +8.3, +8.6 ps
   * - flat skew at SS, FF
     - 35.7, 29.7 ps
     - 89.0, 77.4 ps
   * - wires across the spine's middle cut
     - 708
     - 729
   * - boundary read, write setup at SS; hold at FF
     - +151.9, +84.5 ps; +46.9 ps
     - +137.8, +149.1 ps; +37.9 ps

Lines from the top's report::

    PASS  slack        48 of 48 items passed, 151 s
    PASS  crossings    6 of 6 items passed, 154 s
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed, 1502 s
        note: survivor 1 (all): siso_tile_control.sv:84: bit 1 of 'backward_length - 5'd1' stuck at 1
        note: survivor 97 (control): siso_bmu.sv:57: bit 0 of a constant inverted in 'if (rst) begin'
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS siso_top_3.0: 30 passed; not applicable: frozen, antenna, rebuilt, record

The flat setup of +8.3 ps is inside every tile (``u_backward_bmu.product`` to
``maximum_value``), where the tile's own sign-off reads +17.8 ps. The flat skew
at SS rose from 35.7 to 89.0 ps, within the limit of 100 ps: the latest
register is ``u_output.gather_q[31]`` at 476.7 ps on the top's own tree, and
the earliest lies in tile 2 at 387.7 ps. No run traced why that branch came
out late in this layout.

Release run
-----------

One clean clone of commit 563e4fd with an empty build folder, with
``THREADS=8`` and ``-j 6`` for the sign-off command, run step by step:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make finish-tile finish-top eco-top grade-top spin-top
       recovery-top``, then ``make release-sums``
     - every layout of 1.0 to 2.2 from synthesis, all 23 sums repeated
   * - ``make lower-top``
     - the 3.0 tile and top, equal to the working layouts (six sums below)
   * - ``signoff run signoff/siso_tile_3.0.toml --release``, at 0f2a5f4
     - SIGNOFF PASS, 29 passed, 14 minutes
   * - ``signoff run signoff/siso_top_3.0.toml --release``, at 0672f3f
     - SIGNOFF PASS, 31 passed, 29 minutes
   * - ``make project-checks-3.0 lower-checks``
     - flat timing, scan shift, reset simulation, target checks, south edge
       (170 pins, 0 differences) and spare counts (tile 175, top 140, all
       free) pass
   * - ``make handoff-3.0``
     - 22 files with the manifest

The clone was brought forward twice before a sign-off, each time to pick up
recorded figures. The commits between 563e4fd and 0672f3f change no source of
the layouts: checks, pictures, the fault patch, documents and
``runs/signoff.csv``. The first tile sign-off of the clone ran from a folder
where the lock check had nothing to compare (N/A), so the clone was moved and
that sign-off repeated.

Both levels gave the recorded figures again: tile setup +17.8 ps, hold
+9.0 ps, 8.233 mW; top setup +63.6 ps, hold +9.8 ps, 123.22 mW.

The 3.0 layouts of this run::

    ea338e367980fb18e180ad28ab9aaa1742c1a858ed8155dd2e1fa51f7d828261  3.0/siso_tile/synth/netlist.v
    4959bed2ef9f07d0af4c281b3faeb991947d6d76b55621b842e5c492a4704654  3.0/siso_tile/final.def
    c1212725825e20bb4e018c6bcf0577f1644a53e1210da766975c478fe76ff05b  3.0/siso_tile/final.gds
    46aacb7ac1217c55c7884d2925fa2efa7e9763e9a991c89445061d7051a89759  3.0/siso_top/synth/netlist.v
    e644dc832f72dc94a8038d62fcf83a168d4f381a7e5477dee7eed2c3063d3e25  3.0/siso_top/final.def
    cdb2f0b53a73514b877c8c7af999d59953ce1b7ffd524eb14680728e867aea8c  3.0/siso_top/final.gds

1.0 to 2.2 were not signed off again. Their layouts equal those that the 3.0
release run of commit 34d871c signed off (``release-3.0.rst``).

CI
--

CI ran on a clean clone of commit 0672f3f with an empty HOME, beside the
release run: 26 passed and 1 failed in 9 minutes 46 seconds. ``repair-3.0``
failed because ``tile-stall-caught`` wrote its log before the stall folder
existed. Commit b812f60 makes the folder first. On a clean clone of commit
5f6185a CI then passed: 27 passed, 0 failed, in 8 minutes 45 seconds.

Left open
---------

- The flat skew of 89.0 ps at SS, above, was not traced.
- The tile's setup slack at SS is +17.8 ps, 7.8 ps less than its first build,
  because the recovery pass spends it on area.
- The waits after a fabric reset count three ``hclk`` cycles, which cover the
  core's three ``clk`` cycles only while ``clk`` is the faster clock, as both
  specified periods make it.
- The repair tests read signals inside the design (the pending tables, the
  arrival pulses and the status words), run at two phase relations of the
  clocks, on zero-delay RTL.
- The tile stall probe sees a late hold of a data-gated group only in a stall
  where that group was active at edge 3. The forward BMU's sums and energy
  gates were caught there 24 and 56 times over all tiles and runs.
- The ECO stage of the top (``lower/flow/eco.tcl``) runs in the build and
  changed no cell on the final layout. It resized 5 cells on the top built
  with the first tile (commit 841643c).
- Mutant survivors: tile #107, top #1 and #97, as in 2.2.
