Integration notes
=================

The detector is delivered as one hard block, ``siso_top``, built in ASAP7. It
contains eight copies of the hardened tile ``siso_tile`` and eleven SRAMs
(eight fakeram_256x64 and three fakeram7_64x256). The chip's top level places
it with its long edge south, above the column of the front end and the LDPC
decoder, and joins it on the south edge. The ports are defined in the
interface specification, and the arithmetic and schedule behind them in the
detector specification.

Hand-off views
--------------

``make handoff`` runs the layout flow of both levels as far as it is out of
date and copies the views below into ``build/handoff``. It stops and names the
file if a view is missing or empty, or if the committed pin table differs from
the one that the pin stage last wrote. ``build/handoff/MANIFEST`` gives every
file with its size in bytes and its SHA-256, one file a line, so that two
releases can be compared. These notes, the pin table and the interface
specification are copied beside the views.

.. list-table::
   :header-rows: 1

   * - View
     - Block, in ``build/handoff/siso_top``
     - Tile, in ``build/handoff/siso_tile``
   * - GDS
     - ``siso_top.gds``
     - ``siso_tile.gds``
   * - LEF abstract
     - ``siso_top.lef``
     - ``siso_tile.lef``
   * - Liberty at SS, TT and FF
     - ``siso_top_slow.lib``, ``siso_top_typical.lib``, ``siso_top_fast.lib``
     - ``siso_tile_slow.lib``, ``siso_tile_typical.lib``, ``siso_tile_fast.lib``
   * - netlist
     - ``siso_top.v``
     - ``siso_tile.v``
   * - parasitics, all corners
     - ``siso_top.spef``
     - ``siso_tile.spef``
   * - constraints, functional and shift mode
     - ``siso_top_func.sdc``, ``siso_top_shift.sdc``
     - ``siso_tile_func.sdc``, ``siso_tile_shift.sdc``

The block's GDS holds the routed top with the layout of every standard cell
and the tile's GDS merged in, as eight instances of the cell ``siso_tile``.
The tile's vias are renamed with the prefix ``siso_tile_`` so that they do not
replace the top's vias of the same name. The SRAMs have no layout in the kit,
so they remain empty cells named ``fakeram_256x64`` and ``fakeram7_64x256``,
which the chip's GDS must fill with the macros' layouts. Layers follow the
layer map of the kit's KLayout technology. Every signal pin has a shape on its
layer's pin datatype and a label, and VDD and VSS are labelled on M9. The
block's GDS is complete in itself, and the tile's GDS is needed only to check
the tile alone.

The Liberty views model the block at its ports. Each corner was written in a
session of its own, from the functional constraints without their driving
cells, so that the chip's own drivers are timed as they are. ``scan_en`` was
left free, so the scan arcs are in the models too. For timing across the
edge on the real netlist, the chip can link ``siso_top.v`` with
``siso_tile.v`` for each ``u_tile0`` to ``u_tile7``, and read ``siso_top.spef``
and, with ``read_spef -path u_tileN``, ``siso_tile.spef`` for every tile. The
kit has one set of extraction rules, so each SPEF serves all three corners.

The constraints count every port budget from the clock's mean arrival at the
block's registers through the procedure ``at_mean_arrival``, which they
source from the sign-off command's ``sdc.tcl``. A chip flow without that
command must define the procedure, or time the ports against ``-clock clk``
and ``-clock hclk`` with the insertion delay below added to each budget.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Tile
   * - outline (um)
     - 414.990 x 249.480
     - 92.286 x 63.720
   * - signal pins
     - 357, on the south and west edges
     - 504, on M5 at the north edge
   * - supply pins
     - VDD and VSS straps on M9
     - VDD and VSS straps on M6
   * - metal
     - M1 to M9, signals on M2 to M7
     - M1 to M6

Both outlines are fixed in the layout settings. The block outline follows
from the tile outline, the SRAM sizes and the margins given in the
specification's Floorplan section, and the block's floorplan stops if the two
disagree.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - south
     - M5
     - 170 streaming ports, in the order below
     - x = 5.0 to 410.0, pitch 2.4
   * - west
     - M4 and M6, alternating
     - 187 AHB-Lite, clock, reset and scan ports
     - y = 120.8 to 178.9, between the tile rows
   * - north, east
     -
     - none
     -

The west pins run from north to south in the order ``ahb_hsel``,
``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``hclk``,
``hresetn``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, each
bus with bit 0 first. ``clk`` sits at y = 151.4 um. Pins are 24 nm wide on M4
and M5 and 32 nm on M6, and touch the die edge.

The abstract blocks M1 to M7 where the block's layout has metal, including
the tiles' shapes that stand up to 23 nm past the tile outlines and the tiles'
pin wires, which the tile's own abstract leaves open. M8 and M9 carry the
block's supply mesh. The block was not checked with chip wires over it, so
chip wires should stay off the block on every layer.

South-edge pin order
--------------------

The south edge carries the streaming ports in the order of the LDPC decoder's
interface list, subblock-major and LSB first. For each subblock t, from west
to east, come ``smp_data[8t]`` to ``smp_data[8t+7]``, ``apr_data[6t]`` to
``apr_data[6t+5]`` and ``ext_data[6t]`` to ``ext_data[6t+5]``. The ten
handshake and tag pins sit between subblocks 3 and 4. The table is written by
the pin stage from the list that places the pins, and x is the centre of each
pin.

.. include:: south_pins.rst

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Insertion delay at SS, TT, FF (ps)
   * - ``clk``
     - 1,176 ps (850 MHz)
     - 10 ns
     - 418.8, 317.5, 259.7
   * - ``hclk``
     - 2,500 ps (400 MHz)
     - 10 ns
     - 114.5, 85.5, 69.2

The two clocks are asynchronous, and the block carries its own crossings. The
insertion delay is the mean clock arrival at the block's own registers, each
taken midway between early and late, from an ideal edge at the port. The
figures above come from the views run of the layout in this release
(``build/siso_top/reports/views_summary_{slow,typical,fast}.rpt``, lines
``clk_arrival_ps`` and ``hclk_arrival_ps``), and
``views_latency_{slow,typical,fast}.rpt`` beside them gives the earliest and
latest sink. The chip's tree must balance its own registers to this point.
The block's tree balances the tiles' registers to the same point, within
100 ps over all core registers, and the Liberty views carry the block's trees
as minimum and maximum clock tree paths on ``clk`` and ``hclk``.

Port budgets are the time outside the block, counted from the clock edge at
the block's registers. A chip register balanced to the insertion delay thus
has the whole budget for its clock-to-output delay and its wire. The minimum delay
is 0 on every port, so no input may change before that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Functional budget (ps)
     - Shift budget (ps)
   * - ``smp_valid``, ``smp_data``
     - in
     - clk
     - 530
     - 4,000
   * - ``apr_valid``, ``apr_slot``, ``apr_data``
     - in
     - clk
     - 470
     - 4,000
   * - ``ext_ready``
     - in
     - clk
     - 530
     - 4,000
   * - ``smp_ready``, ``apr_ready``, ``ext_valid``, ``ext_slot``,
       ``ext_pass``, ``ext_data``
     - out
     - clk
     - 590
     - 5,000
   * - ``scan_in[46:0]``
     - in
     - clk
     - 530
     - 4,000
   * - ``scan_out[46:0]``
     - out
     - clk
     - 590
     - 5,000
   * - ``scan_in[47]``
     - in
     - hclk
     - 530
     - 4,000
   * - ``scan_out[47]``
     - out
     - hclk
     - 590
     - 5,000
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``hresetn``
     - in
     - hclk
     - 1,375
     - 4,000
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - hclk
     - 1,375
     - 5,000
   * - ``rst_n``
     - in
     -
     - asynchronous
     - asynchronous

The block was closed with every input driven by a BUFx4_ASAP7_75t_L and every
output loaded with 4 fF, at SS with 35 ps of setup uncertainty, FF with 8 ps
of hold uncertainty, and 5% early and late derating of cells and nets.
``rst_n`` reaches only the reset synchronizer. Inside the block that path is
bounded at one period (1,176 ps, or 10 ns in shift) and has no hold or
removal check, because the reset is asserted asynchronously. ``scan_en`` is a
constant in each mode and is not timed as a signal.

Rules for the neighbours
------------------------

- The decoder must raise ``ext_ready`` without waiting for ``ext_valid``.
  The detector holds its tiles while ``ext_ready`` is low, so it makes no beat
  for a decoder that waits for one.
- The front end and the decoder must take the core reset ``rst_n`` with the
  block and drop their partial frames. A core reset drops every partial frame
  and all a priori, and the sample port carries no frame marker, so both must
  restart at beat 0 of a new frame, which goes to slot 0.
- ``smp_ready``, ``apr_ready`` and ``ext_valid`` fall at the third rising edge
  of ``clk`` after ``rst_n`` is asserted, because the reset reaches the port
  registers through the synchronizer and the reset pipeline. Beats taken
  before then belong to the frame that the reset drops. ``clk`` must run while
  ``rst_n`` is low.
- ``rst_n`` may be released at any time. ``hresetn`` must be released
  synchronously to ``hclk``, as AHB requires, because the fabric logic takes
  it with no synchronizer.
- A priori beats name their slot in ``apr_slot``. ``apr_ready`` is high only
  while a slot waits for a priori, and beats for the other slot are dropped
  and flagged in ERROR.APR_SLOT.

Power
-----

The block runs from VDD at 0.63 V (SS) and VSS. Its supply pins are the M9
straps of its mesh, 1.6 um wide and vertical, with each rail on a pitch of
5.44 um and the two rails 2.72 um apart, over the core from y = 1.07 to
248.41 um. The M8 straps below them are of the same width and pitch and run
east to west. The chip must connect on M9.

.. list-table::
   :header-rows: 1

   * - Static drop
     - Budget, share of 0.63 V
   * - inside each tile
     - 1.0%
   * - the block's grid outside the tiles
     - 2.0%
   * - total
     - 3.0%

The two shares make up the whole 3% limit, so they hold only with an ideal
supply at the block's feed points. Any drop in the package or in the chip's
grid ahead of these points has no share left.

The IR figure assumes bumps of 16 um on a 50 um pitch for each rail, the VSS
array offset from the VDD array by half a pitch in x and y, and both arrays
centred on the die. Each bump feeds the two or three M9 straps of its rail
beneath it. On the present outline that is 8 x 5 bumps for each rail. The IR
check of the placed block (``make ir-top``) writes their centres to
``build/siso_top/reports/ir_VDD.vsrc`` and ``ir_VSS.vsrc``, and the sign-off
configuration lists the strap points under them, as
``scripts/bump_points.py`` writes them from the routed block. The chip's bumps
or straps must feed M9 at least this densely. The IR figures take each
fakeram_256x64 at 1.5 mW and each fakeram7_64x256 at 2.5 mW.

Scan
----

The block has 48 scan chains on ``scan_in[47:0]`` and ``scan_out[47:0]``,
with ``scan_en`` shared by all of them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
   * - 0 to 39
     - chain c of tile t on chain 5t + c (t = 0 to 7, c = 0 to 4)
     - clk
   * - 40 to 46
     - the top's ``clk`` registers
     - clk
   * - 47
     - the top's ``hclk`` registers
     - hclk

Shift runs ``clk`` and ``hclk`` at 10 ns (100 MHz) with ``scan_en`` high.
``scan_en`` also drives the test enable of every clock gate, so every gated
clock runs in shift. The flow reports the chain lengths. The tile's
placement log (``build/siso_tile/place.log``) gives each of its five chains,
931 registers in this release, and ``build/siso_top/reports/scan_chains.rpt``
gives the top's own, 849 to 851 registers on chains 40 to 46 and 612 on
chain 47 (3.0: 850 to 852 and 903). ASAP7's scan flop has only an inverting output, so a chain may
invert its pattern. The reset synchronizers are on no chain.

Simulation models
-----------------

The kit's model of ``fakeram_256x64`` ORs a write into the old word, and
``fakeram7_64x256`` ships only a stub. Simulations of the block must use the
plain-write models in ``tb/models/``, which sign-off names under each macro.

The 1 GHz grade
---------------

Release 2.0 is delivered with the same views, built by ``make handoff-2.0``
into ``build/2.0/handoff``. It is a drop-in for 1.1: the outline, the pins
and their order, the abstract's edges, the supply pins, the scan ports and
both modes are unchanged, and ``make grade-checks`` holds the routed top to
1.0's outline, pins and SRAM places. The chip sees these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1
     - 2.0
   * - ``clk`` functional period
     - 1,176 ps
     - 1,000 ps
   * - ``clk`` insertion delay at SS, TT, FF
     - 418.8, 317.5, 259.7 ps
     - 415.4, 312.9, 255.3 ps
   * - ``hclk`` insertion delay at SS, TT, FF
     - 114.5, 85.5, 69.2 ps
     - 114.4, 85.4, 68.9 ps
   * - extrinsic beat after its step
     - as in 1.1
     - one cycle later, same values and order
   * - scan chain length, tile chains
     - 931 flops
     - 1,043 to 1,045 flops
   * - scan ports in functional mode
     - streaming budgets
     - 100 ps outside the block, since they carry no data there

The port budgets stay in absolute time (samples 530 ps, a priori 470 ps,
extrinsic 590 ps, AHB-Lite 1,375 ps). The grade's figures come from its views
run (``build/2.0/siso_top/reports/views_summary_{slow,typical,fast}.rpt``).

Release 2.1 is a metal-only change of 2.0, made with spare gates on the routed
2.0 layouts, and ``make handoff-2.1`` builds its views into
``build/2.1/handoff``. Its outline, pins, SRAM places, clock periods, port
budgets and latency are those of 2.0. The chip sees a difference only in
values. An extrinsic LLR at a negative tie of the scaling comes out one lower,
because 2.1 rounds ties away from zero instead of half up, and the read-only
ID register at AHB address 0x010 reads 0x0000_0201, where earlier releases
answer ERROR. The interface specification gives both.

Release 2.2 is a new implementation of the 2.1 function, and ``make
handoff-2.2`` builds its views into ``build/2.2/handoff``. It is a drop-in for
2.1: the outline, the pins and their order, the SRAM places, the supply pins,
the scan ports, both modes, the clock periods and the port budgets are
unchanged, and ``make recovery-checks`` holds the routed top to 1.0's outline,
pins and SRAM places. The chip sees these differences from 2.1:

.. list-table::
   :header-rows: 1

   * - Item
     - 2.1
     - 2.2
   * - ``clk`` insertion delay at SS, TT, FF
     - 414.3, 313.3, 256.0 ps
     - 409.0, 307.3, 249.4 ps
   * - ``hclk`` insertion delay at SS, TT, FF
     - 101.0, 75.4, 61.1 ps
     - 116.2, 86.8, 70.2 ps
   * - extrinsic beat after its step
     - as in 2.0
     - one cycle earlier, as in 1.1, same values and order
   * - scan chain length, tile chains
     - 1,043 to 1,045 flops
     - 935 to 936 flops

Values and the ID register are 2.1's. The figures come from the views runs of
each release (``build/2.*/siso_top/reports/views_summary_*.rpt``).

Release 3.0 is the 2.0 function, with the 2.2 pipeline, in a lower block for
the next chip, and ``make handoff-3.0`` builds its views, those of its own
tile included, into ``build/3.0/handoff``. It is not a drop-in for 2.2. The south edge is 1.0's (the same width, every south pin at its x,
on M5, in the same order: ``make lower-frame``), and the supply pins, the
scan ports, both modes, the clock periods and the port budgets are 2.2's.
The chip sees these differences from 2.2:

.. list-table::
   :header-rows: 1

   * - Item
     - 2.2
     - 3.0
   * - outline (um)
     - 414.990 x 249.480
     - 414.990 x 231.120
   * - west pins, in the same order
     - y = 120.8 to 178.9 um, ``clk`` at 151.4 um
     - y = 124.9 to 159.7 um, ``clk`` at 143.2 um
   * - boundary SRAMs
     - in the spine
     - in the south band, between the pairs
   * - ``clk`` insertion delay at SS, TT, FF
     - 409.0, 307.3, 249.4 ps
     - 409.6, 310.6, 253.3 ps
   * - ``hclk`` insertion delay at SS, TT, FF
     - 116.2, 86.8, 70.2 ps
     - 133.4, 100.8, 82.3 ps
   * - negative ties of the extrinsic scaling
     - away from zero
     - half up, as 1.0 to 2.0
   * - address 0x010
     - ID, 0x0000_0201
     - unmapped, ERROR as in 1.0 to 2.0
   * - ``ahb_hreadyout``, ``ahb_hresp`` when ``hresetn`` falls
     - at the next ``hclk`` edge
     - at once

The latency is 2.2's. The registers and crossings of 3.0 differ from 2.2's as
the interface specification gives under Release 3.0. The 3.0 figures come
from ``build/3.0/siso_top/reports/views_summary_*.rpt``.

Estimates and gaps
------------------

- The SRAM Liberty views of the kit are typical only. SS and FF take them
  with 10% derating each way, so every path through an SRAM pin, in the
  block's own Liberty views too, is an estimate.
- The SRAMs have no layout. DRC and LVS of the block take them as black
  boxes and check only their pins and the spacing and shorts to their LEF
  shapes.
- The GDS has no metal fill, and no density rule was checked.
- ASAP7 has no antenna rules, so the antenna checks of both levels find
  nothing by construction, and neither abstract carries antenna data. No
  antenna check was made across the block edge.
- Sign-off DRC runs on a sample of the die's 10 um windows. Windows outside
  the sample were not checked.
- The IR analysis is static. Dynamic drop and current density were not
  checked.
- One set of extraction rules serves every corner, so hold at FF is timed on
  the same parasitics as setup at SS.
