# FLOORPLAN
# The outline is fixed at RTL freeze, sized so that the routed tile fills 58%
# of its core. An empty DIE_AREA sizes the core from the synthesized cell area
# at CORE_UTILIZATION and CORE_ASPECT_RATIO instead.
set CORE_UTILIZATION 58
set CORE_ASPECT_RATIO [expr {58.0 / 84.0}]
set DIE_AREA {0 0 92.286 63.720}
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
# Share of the cell area that repairs add during placement (1.2% on the first
# tile placements), counted into the outline.
set REPAIR_ALLOWANCE 1.2

# PINS
set IO_PLACER_V M5
set PORT_BUFFER_CELL BUFx3_ASAP7_75t_L

# PLACEMENT
# Utilization that the clock tree, hold and repair buffers add after placement,
# in points: 2.3 on the routed tile at W = 24. The placed tile is held to the
# routed target with it.
set ROUTED_GROWTH 2.5
# A density just over the placed share spreads the cells over the whole core.
# At 0.65 the pins pulled the logic north and left the south rows empty.
set PLACE_DENSITY 0.60

# CLOCK TREE AND REPAIR
# Hold is repaired to 5 ps over the 8 ps uncertainty. The last sign-off read
# hold within 0.1 ps of the routed estimate, and flat timing within 0.1 ps of
# the tile alone; a margin of 10 ps buffered one scan hop in five.
set HOLD_MARGIN 5
# Tree buffers in LVT, a 16x root and 4x to 12x below it. The skew bound keeps
# the tree builder from spending skew on data paths, since the top balances
# its own tree to the tile's insertion delay. An empty cluster size or
# diameter leaves the tree builder's own.
set CTS_BUFFERS {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CTS_MAX_SKEW 20
set CTS_MAX_SINK_SLEW 50
set CTS_CLUSTER_SIZE {}
set CTS_CLUSTER_DIAMETER {}
# Clock slew that the leaves aim at, in ps; empty leaves the libraries' own.
set CTS_LEAF_SLEW {}
set CTS_SETUP_MARGIN 10

# POST-ROUTE SIZING
# Repair on the global routes sizes every cell for slack and area together,
# so the setup margin is also what it keeps from power.
set ROUTE_SETUP_MARGIN 5
# Share of the paths with setup slack to spend on area and power after the
# repair on global routes (0 for none).
set ROUTE_RECOVER_POWER 0

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4

# SPEED GRADE
# A speed grade's own settings files, read last and in order, replace values
# above.
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach file $::env(GRADE_SETTINGS) { source $file }
}
