First synthesis and the window length
=====================================

We synthesized ``siso_tile`` at W = 16, 20 and 24 with scan-ready flops and
the instantiated clock gates kept, at SS with LVT, RVT and SLVT cells, and
placed it at 58% utilization. The top was synthesized with the tile as a black
box.

.. list-table:: siso_tile by window length
   :header-rows: 1

   * - W
     - Synthesized cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Placed cells
     - Outline (um)
     - Placed WNS (ps)
     - Longest of 4 chains
   * - 16
     - 16,468
     - 3,935
     - 80
     - 2,557
     - 17,565
     - 85.5 x 59.4
     - +32.0
     - 984
   * - 20
     - 17,084
     - 4,295
     - 92
     - 2,699
     -
     -
     -
     - about 1,075
   * - 24
     - 17,487
     - 4,655
     - 104
     - 2,828
     - 18,680
     - 90.2 x 62.6
     - +21.1
     - 1,164

Placed cells exclude tap cells (773 at W = 16). SLVT was 5.1% of the
synthesized cells at W = 16 and 2.9% of the placed ones, because placement
repair uses no SLVT cell. The top synthesized to 13,816 cells with 6,557 flops.

Choice of W
-----------

We set ``WINDOW`` to 16. Every W in the accepted range lands far below the
estimate of 25,000 placed cells a tile, and the range spans only 1,100 cells,
so the estimate barely separates the choices. W = 24 comes nearest (25% under)
and W = 16 is 30% under. Every W above 16 breaks the scan rule of four chains
of about 1,000 flops, because each step of W adds 90 flops (W = 24 needs chains
of 1,164). A larger W also lowers the sustained throughput (7.53 steps per cycle
at W = 16, 7.46 at W = 20 in the bench) and lengthens the latency.

The tile is smaller than estimated because most of its registers are the
window buffer (1,344 flops at W = 16), which needs little logic beside its
read multiplexers, and the adders of the branch-metric and extrinsic units map
onto ASAP7's compound cells. Nothing was cut or added to move the count.

Not run: placement at W = 20.
