Integration notes
=================

The detector is delivered as one hard block, ``siso_top``, which contains the
eight ``siso_tile`` copies and the eleven SRAMs. The chip's top level places
it with its long edge south, above the column of the front end and the LDPC
decoder, and joins it on the south edge.

Hand-off views
--------------

``make finish-top`` and ``make finish-tile`` build the views below from a
clean checkout. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Block
     - Tile
   * - GDS
     - ``build/siso_top/final.gds``
     - ``build/siso_tile/siso_tile.gds``
   * - LEF abstract
     - ``build/siso_top/siso_top.lef``
     - ``build/siso_tile/siso_tile.lef``
   * - Liberty (SS, TT, FF)
     - ``build/siso_top/siso_top_{slow,typical,fast}.lib``
     - ``build/siso_tile/siso_tile_{slow,typical,fast}.lib``
   * - netlist
     - ``build/siso_top/final.v``
     - ``build/siso_tile/final.v``
   * - parasitics
     - ``build/siso_top/siso_top.spef``
     - ``build/siso_tile/siso_tile.spef``
   * - constraints
     - ``constraints/siso_top_{func,shift}.sdc``
     - ``constraints/siso_tile_{func,shift}.sdc``

Each Liberty view is written in a session with one corner loaded, from the
constraints without their driving cells, so that the clock-to-output of the
fast view is the fast one.

Rules for the neighbours
------------------------

- The decoder must raise ``ext_ready`` without waiting for ``ext_valid``.
  The detector holds its tiles while ``ext_ready`` is low, so it makes no beat
  for a decoder that waits for one.
- The front end and the decoder must take the core reset ``rst_n`` with the
  block. A core reset drops every partial frame and all a priori, and the
  sample port carries no frame marker, so both must restart at beat 0 of a
  new frame.
- A priori beats name their slot in ``apr_slot``. ``apr_ready`` is high only
  while a slot waits for a priori, and beats for the other slot are dropped
  and flagged in ERROR.APR_SLOT.
- ``hresetn`` must be released synchronously to ``hclk``, as AHB requires.
  ``rst_n`` may be released at any time.
- ``smp_ready``, ``apr_ready`` and ``ext_valid`` fall three core cycles after
  ``rst_n`` is asserted, because the reset reaches the port logic through the
  reset pipeline. Beats taken in those cycles belong to the frame that the
  reset drops.

Timing at the boundary
----------------------

Port budgets are counted from the mean clock arrival at the block's port
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget outside the block
   * - ``smp_*``
     - in
     - 530 ps
   * - ``apr_*``
     - in
     - 470 ps
   * - ``ext_ready``
     - in
     - 530 ps
   * - ``ext_*``, ``smp_ready``, ``apr_ready``
     - out
     - 590 ps
   * - ``ahb_*``, ``hresetn``
     - in and out
     - 1,375 ps of the 2,500 ps ``hclk`` period

Every input is driven as if by a BUFx4 cell of the LVT library, and every output
is loaded with 4 fF. ``clk`` and ``hclk`` are asynchronous. The raw
``ext_ready`` reaches the output register and the FIFO read side in the same
cycle, so its budget is the tightest one on the port.

Power
-----

The block has VDD and VSS on an M8 and M9 mesh, which must be fed from bumps
or the chip grid at a pitch of about 50 um on each rail. The static drop
budget is 2.0% in the block's grid and 1.0% inside each tile, so that the
chip's own grid may spend the rest of the 3% limit. SRAM power is taken as
1.5 mW for each 256x64 and 2.5 mW for each 64x256 macro.

Scan
----

Scan shift runs ``clk`` and ``hclk`` at 10 ns with ``scan_en`` high. Chains 0
to 31 are the tiles' (tile t chain c on ``scan_in[4t+c]`` and
``scan_out[4t+c]``), chains 32 to 38 the top's ``clk`` registers and chain 39
its ``hclk`` registers. ASAP7's scan flop has only an inverting output, so a
chain may invert the pattern. The reset synchronizers are not on any chain.

Simulation models
-----------------

The kit's model of ``fakeram_256x64`` ORs a write into the old word, and
``fakeram7_64x256`` ships only a stub. Simulations of the block must use the
plain-write models in ``tb/models/``, which sign-off names under each macro.
