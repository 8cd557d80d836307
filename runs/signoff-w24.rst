Sign-off at W = 24
==================

Both levels were rebuilt from synthesis at W = 24 with the fixed outlines and
signed off one after the other, the tile first. All layout runs used 8
threads.

Tile
----

The first whole run failed only on its record: cell area, die area, wire
length, power, synthesized cells and timed endpoints had moved by more than
2% from the W = 16 figures in ``runs/signoff.csv``, as they must with the
larger window and outline. The second run renewed them with ``--record`` and
passed.

::

    PASS  slack        30 of 30 items passed, 117 s
    PASS  clocks       10 of 10 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 757 s
    PASS  drc          3 of 3 items passed, 773 s
    PASS  mutants      2 of 2 items passed, 842 s
    PASS  ir           2 of 2 items passed, 891 s
    SIGNOFF PASS siso_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Top
---

Before the run we found two faults of our own. The sign-off supply points
were still those of the 387.990 x 240.840 um die, so the IR check would have
fed the new grid off the centres of its modelled bumps. They are now written
by ``scripts/bump_points.py`` from the routed top (8 x 5 bumps a rail). The
block abstract left open the tiles' shapes past their edges and their pins'
own wires, which the tile abstract leaves open by design. The abstract stage
now adds each tile's copy of them as blockages. The first whole run, with
``--record``, passed.

::

    PASS  slack        42 of 42 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 483 s
    PASS  routing      6 of 6 items passed, 751 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  mutants      2 of 2 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 2083 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS siso_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, W = 16
     - Tile, W = 24
     - Top, W = 16
     - Top, W = 24
   * - setup slack, worst corner
     - +36.1 ps
     - +25.7 ps
     - +104.5 ps
     - +58.2 ps
   * - hold slack, worst corner
     - +8.7 ps
     - +9.7 ps
     - +10.0 ps
     - +10.3 ps
   * - placed cells
     - 19,267
     - 19,473
     - 33,130
     - 31,290
   * - cell area (um2)
     - 3,121
     - 3,411
     -
     - 4,633
   * - static IR drop
     - 0.43%
     - 0.37%
     - 1.02%
     - 0.76%
   * - power at TT on the workload
     - 6.56 mW
     - 6.91 mW
     -
     - 106.7 mW
   * - mutants caught, general and control
     - 30/30, 18/20
     - 30/30, 19/20
     - 29/30, 19/20
     - 30/30, 19/20

The bench passed at W = 24 at both levels, and coverage was 100% of lines
and branches at both. The twelfth run (``test=seam``) gained the
three-frame part after these runs. The top's IR drop fell with the new supply
points, which sit on a wider array centred on the larger die.

Surviving mutants
-----------------

Each survivor was examined for a test that the ports could fail on:

- tile #107, ``run_q`` stuck at 1 in the enable of the ``bnd_in`` register:
  the top holds ``bnd_in`` through a stall, so reloading it changes nothing;
- top #97, ``product_valid`` of a forward branch-metric unit leaving reset
  at 1: the stray step is overwritten, because no pass starts within 512
  cycles of reset.

Flat timing
-----------

``make flat-timing`` on the routed netlists and parasitics of both levels
gives, in func mode, +20.9 ps of setup at SS and +10.0 ps of hold at FF. Skew
over all core registers, tiles included, is 39.1 ps at SS and 28.2 ps at FF.
The stall path closes with 326 ps or more of setup at every stage at SS and
36 ps or more of hold at FF, and the table broadcast into every tile with
603 ps of setup and 24.3 ps of hold or more, with no multicycle or false
path. The tile now assumes that the top holds its inputs 30 ps past the
tile's clock, and the broadcast, the tightest of those paths, keeps 24.3 ps
over the hold requirement across the edge.

Project checks
--------------

Scan shift simulation passed through all 48 chains (43,807 flops), the
four-state reset simulation passed its 183 checks on RTL and netlists, and
every floorplan, scan and SLVT target passed, the tile's routed utilization
of 58.4% included.

Clean rebuild
-------------

``make signoff`` in a clean checkout of commit 0ce6e41, with ``THREADS=8``,
rebuilt both levels to GDS with the same layouts (the routed tile DEF was
byte for byte the one above) and gave SIGNOFF PASS at siso_tile (27 passed,
record within its 2%) and siso_top (30 passed), and flat timing, scan shift,
reset simulation and the target checks passed. A second clean checkout, of
commit 9df9be9, gave the same verdicts, and ``make handoff`` in it collected
every view into ``build/handoff`` with its manifest.

Not judged: the SRAMs have only their kit views, with typical timing, so every
figure that crosses an SRAM pin is an estimate. The DRC deck ran on a sample
of the die's windows, as sign-off draws them.
