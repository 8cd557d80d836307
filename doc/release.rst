Release 1.0
===========

Release 1.0 is the first hand-off of the detector to chip integration: the
block ``siso_top`` with its eight ``siso_tile`` copies at W = 24, on the fixed
outlines of 414.990 x 249.480 um (block) and 92.286 x 63.720 um (tile).

Status
------

Release 1.0 is not made yet. Its release run (``signoff run --release`` on
both levels, from a clean checkout of the release commit) needs the outline
of each level among the locked limits, as a goal on ``die_area_um2``, and
these goals are not there yet. Until then the candidate is the commit that
the README names, on which a clean-checkout ``make signoff`` gave SIGNOFF PASS
at both levels.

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
   * - run records
     - ``runs/``

Known limits
------------

- SRAM timing rests on the kit's typical-only views, so every figure across
  an SRAM pin is an estimate.
- The SRAMs have no layout in the kit, so the block's GDS holds empty cells
  for them.
- No metal fill was added, and no dynamic IR drop was analysed.
