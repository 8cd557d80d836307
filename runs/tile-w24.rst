Tile at W = 24: outline, placement and hold buffers
===================================================

We rebuilt ``siso_tile`` from synthesis at W = 24 (17,488 cells, 4,655 flops,
104 clock gates) with five scan chains, and ran it to routing twice. Both runs
used 8 threads.

Placement
---------

The signed-off tile at W = 16 left the south quarter of its core nearly empty,
with the logic piled against the pin edge. Its placement density of 0.65 let
the placer pack 58% of cells into about 89% of the core, and the pull of the
504 north-edge pins did the rest. At 0.60, just over the placed share of
56%, the cells spread over the core but for bands about 4 um deep along its
south and west edges, and the window buffer and the backward side fill the
south rows above that band. The router reported no violation in either run.
We first judged this from the layout picture of each run; the density map
and its figures below came later, with release 1.0.

Hold buffers
------------

Run 1 still added 893 hold buffers (620 after the clock tree and 273 after
global routing). We traced each one to the pin it pads and to the start of its
path:

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Run 1
     - Run 2
   * - on scan paths between tile flops
     - 596
     - 34
   * - on paths from tile inputs to D pins and logic
     - 287
     - 128
   * - on paths from ``scan_in`` ports
     - 10
     - 11
   * - total
     - 893
     - 173

- Scan paths. A shift from one flop to the next has no logic. Between two
  gated branches it still sees their skew and both 5% derates, about 18 ps
  in the worst case, against 30 ps from clock to output and a hold time of
  up to 9 ps. That passes with 3 ps to spare, but the hold margin of 10 ps
  that repair kept on top of the 8 ps uncertainty buffered one such hop in
  five (592 of 2,943). Hops between flops of one clock gate needed a buffer
  in 2 of 1,638 cases. The chains now keep the flops of each clock gate
  together in each half strip, and repair keeps 5 ps. The last tile
  sign-off read hold within 0.1 ps of the routed estimate, and flat timing
  read it within 0.1 ps of the tile alone, so 5 ps covers both.
- Input paths. The tile's minimum input delay was 0 from the mean clock
  arrival, while registers behind clock gates are clocked up to 25 ps after
  the mean at FF, so nearly every table, boundary and forward-start input
  got a buffer. Every tile input is launched by a spine register of the top,
  whose clock to output alone is 25 to 35 ps at FF, so the tile now assumes
  30 ps. The top's own hold repair and flat timing check the sum.

Outline
-------

Run 1 had a 92.286 x 64.260 um outline and filled 58.6% of it after routing.
Run 2 had the fixes above, which took 720 buffers off, and one pair of rows
less: 92.286 x 63.720 um, 58.4% routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - outline (um)
     - 92.286 x 64.260
     - 92.286 x 63.720
   * - placed cells, taps left out
     - 18,714
     - 18,694
   * - routed cells
     - 20,126
     - 19,473
   * - utilization, placed and routed
     - 55.7%, 58.6%
     - 56.1%, 58.4%
   * - setup at SS after routing
     - +36.2 ps
     - +20.9 ps
   * - hold at FF after routing
     - +7.1 ps
     - +10.0 ps
   * - router violations
     - 0
     - 0

Placed density
--------------

``make density`` reads the placed DEF and writes the heat map
``doc/images/siso_tile_density.png`` (bins of 4 um) and a table of the
standard-cell area over the row area of each region, taps counted apart.
The figures are from the placed layout of the release run
(``release-1.0.rst``), whose placement summary equals run 2's (18,694
cells, 56.1%).

.. image:: ../doc/images/siso_tile_density.png
   :width: 500
   :alt: placement density of the placed tile, bins of 4 um

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Taps
   * - whole core (92.286 x 63.720 um)
     - 55.7%
     - 0.4%
   * - south-west quarter
     - 53.7%
     - 0.4%
   * - south-east quarter
     - 55.7%
     - 0.5%
   * - north-west quarter
     - 57.0%
     - 0.4%
   * - north-east quarter
     - 56.3%
     - 0.5%
   * - south band, 4 um (15 rows)
     - 36.1%
     - 0.4%
   * - west band, 4 um
     - 34.4%
     - 2.7%
   * - core without the two bands
     - 57.9%
     - 0.3%

The quarters lie within 2.1 points of the core's 55.7%; none is above the
placement density of 0.60.

The empty rows along the south edge are cells that the placer did not spread
to the edge. The tile's floorplan has no placement blockage, halo, region or
padding, and the only fixed cells in those rows are the taps and row-end
cells (0.4 to 0.6% of each row). The lowest row holds 1.5% of cells, the
next eight rows (to 2.43 um) 18 to 52%, the next five 38 to 49%, and from
about 4 um up the rows hold the core's mean. Along the west edge, the first
micrometre holds the row-end tap column (10.8%) and 3.5% of cells, the
second 27%, the third 49% and the fourth 58%. In the routed layout these bands hold fill and decap
cells, the grey edge of the layout picture. The two bands are about a tenth
of the row area, and the rest of the core holds 57.9%.

Global route in the release run (route stage log): no overflow on any layer
(0 horizontal, 0 vertical), 18.4% of the routing resources used overall and
22.9% on M4, the busiest layer. The tightest area, (26.2, 17.1) to (28.5,
19.4) um in the south-west quarter, is at 75% of what detailed routing can
fill, and no part of the tile is above 100%.

Not done: a guide that moves the window buffer and the ACS units away from
the pin edge. No quarter is above the target density, so no guide was
needed.
