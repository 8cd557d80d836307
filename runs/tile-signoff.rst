Tile sign-off
=============

The first whole sign-off of ``siso_tile`` on the routed layout failed only on
rows of ``signoff/pending`` that no longer covered a failing item, on the
gate-level runs, and on the unread ``stp_slot`` input.

- The gate-level runs start the design from random states. Before the reset
  pipeline settles it can show a short reset pulse, and the top's RTL
  assertions then judged undefined state (``a third slot began waiting`` at
  1 ns). We now arm each module's checks after four reset edges in a row. The
  netlists did not change.
- ``stp_slot`` is listed under ``[[allow]]``, since the tile's arithmetic does
  not depend on the slot.

The second whole run, on commit 6ea33ec with the stale rows removed, passed.

::

    PASS  slack        30 of 30 items passed, 188 s
    PASS  clocks       10 of 10 items passed, 298 s
    PASS  gatesim      24 of 24 items passed, 469 s
    PASS  drc          3 of 3 items passed, 474 s
    PASS  ir           2 of 2 items passed, 490 s
    PASS  mutants      2 of 2 items passed, 526 s
    SIGNOFF PASS siso_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst corner
     - +36.1 ps
   * - hold slack, worst corner
     - +8.7 ps
   * - cell area
     - 3,121 um2 on a 5,081 um2 core
   * - wire length
     - 93,258 um
   * - power at TT on the workload
     - 6.56 mW
   * - static IR drop
     - 0.43% (limit 1.0%)

The DRC deck ran on 36 of the die's 54 windows, as sign-off draws them; a
second draw with another seed was also clean. The RTL check proved all but
386 of 11,974 compare points (the branch-metric products), which rest on
20,000 random cycles.
