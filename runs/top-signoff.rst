Top sign-off
============

The first whole sign-off of ``siso_top`` on the routed layout failed on three
items besides stale rows of ``signoff/pending``.

- 7,774 end-of-line keep-out markers on M5, and two M5 spacing markers, along
  the tile pin edges (for example at 88.848, 114.267 um). The router saw the
  tile abstract's merged obstruction, while sign-off reads the tile's real
  shapes. The top's routing stage now reads the tile's drawn shapes in a strip
  along its pin edge (``flow/siso_top/tile_shapes.py``), and the markers are
  gone.
- 38 ports met logic with no buffer between (the AHB ports first). Placement
  now buffers every port.
- ``ahb_htrans[0]`` is unread, because a subordinate with no wait states
  treats NONSEQ and SEQ alike. It is listed under ``[[allow]]`` with that
  reason.

The second whole run, on commit 73dea1c, passed with ``--record``.

::

    PASS  slack        42 of 42 items passed, 115 s
    PASS  clocks       16 of 16 items passed, 338 s
    PASS  routing      6 of 6 items passed, 397 s
    PASS  ir           2 of 2 items passed, 566 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS siso_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, worst corner
     - +80.9 ps
     - +104.5 ps
   * - hold slack, worst corner
     - +9.0 ps
     - +10.0 ps
   * - routing markers
     - 7,774
     - 0
   * - placed cells
     - 30,520
     - 33,130
   * - clock skew at the top's registers
     - 28.4 ps
     - 36.9 ps
   * - static IR drop of the top grid
     - 1.02%
     - 1.02%

Flat timing
-----------

``make flat-timing`` reads both routed netlists, the top's parasitics and each
tile's by instance path. In func mode it gives +28.3 ps of setup at SS and
+8.8 ps of hold at FF, with the skew over all core registers, tiles included,
at 33.4 ps (SS) and 23.5 ps (FF). The stall path closes with 311 ps or more at
every stage at SS, and the table broadcast into every tile with 499 ps or more,
with no multicycle or false path. Shift mode has 4.5 ns of setup.

Surviving mutants
-----------------

The bars are met at both levels, and each survivor was examined for a test
that the ports could fail on:

- top #1, bit 1 of ``backward_length - 1`` stuck at 1 in the tile control: at
  W = 16 every window length is 16 or 0, for which that bit is 1 anyway;
- top #97, ``product_valid`` of a forward branch-metric unit leaving reset at
  1: the stray step is overwritten, because no pass starts within 512 cycles
  of reset;
- tile #104, ``run_q`` stuck at 1 in the ``bnd_in`` register's enable: the top
  holds ``bnd_in`` through a stall, so reloading it changes nothing;
- tile #107, ``period_end`` stuck at 1 for ``backward_pass1``: the flag is read
  only at the first step of a backward window, where both values agree.

Clean rebuild
-------------

``make signoff`` in a clean checkout rebuilt both levels to GDS and gave
SIGNOFF PASS at siso_tile (27 passed) and siso_top (30 passed, record within
its 2%), and flat timing, scan shift and reset simulations passed. Its target
checks failed only on the tile's routed utilization (61.9%, listed in
``signoff/pending``).

Not judged
----------

The SRAMs have only their kit views, with typical timing, so every figure
that crosses an SRAM pin is an estimate. The DRC deck ran on a sample of the
die's windows, as sign-off draws them.
