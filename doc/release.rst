Release 1.0
===========

Release 1.0 is the first hand-off of the detector to chip integration: the
block ``siso_top`` with its eight ``siso_tile`` copies at W = 24, on the fixed
outlines of 414.990 x 249.480 um (block) and 92.286 x 63.720 um (tile).

Status
------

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
--------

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
------------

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
