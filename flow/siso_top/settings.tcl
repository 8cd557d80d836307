# FLOORPLAN
# The outline follows from the tile outline, the SRAMs and the margins in the
# floorplan script, and is fixed here.
set DIE_AREA {0 0 414.990 249.480}
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
# Keep-out between macros and cell rows, across and up.
set MACRO_PLACE_HALO {2.0 2.0}
# Heights of the gap above the south band, of the spine's margins south and
# north of its macros and of the margin above the upper tile row, in um.
set BAND_GAP 5.0
set SPINE_MARGIN_SOUTH 7.6
set SPINE_MARGIN_NORTH 7.6
set TOP_MARGIN 5.0
# Region of the three boundary SRAMs (64x256). "spine" puts them in a row at
# the middle of the spine, whose height they and its margins then set.
# "band" puts them into the three gaps between the pairs of the south band,
# which grows to their height, with their pin edge (west in R0, east in MY)
# facing a strip of the gap and their other edge BOUNDARY_SRAM_BACK_GAP from
# the pair beside them; the spine is then SPINE_HEIGHT tall.
set BOUNDARY_SRAM_REGION spine
set BOUNDARY_SRAM_ORIENT R0
set BOUNDARY_SRAM_BACK_GAP 4.0
set SPINE_HEIGHT {}

# POWER GRID
# Drop a supply via array that lies wholly inside another one of its net on
# the same cut layer.
set PDN_DROP_NESTED_VIAS 0

# PLACEMENT
set PLACE_DENSITY 0.6
# Hold the nets between the ports and their buffers through every repair.
set KEEP_PORT_NETS 0
set PLACE_REGIONS {}

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# CLOCK TREE AND REPAIR
# Tree buffers in LVT under a 16x root. An empty cluster size or diameter
# leaves the tree builder's own.
set CTS_BUFFERS {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CTS_MAX_SKEW 30
set CTS_MAX_SINK_SLEW 50
set CTS_CLUSTER_SIZE {}
set CTS_CLUSTER_DIAMETER {}
set CTS_SETUP_MARGIN 10
set CTS_HOLD_MARGIN 10

# POST-ROUTE SIZING
# Repair on the global routes sizes every cell for slack and area together,
# so the setup margin is also what it keeps from power.
set ROUTE_SETUP_MARGIN 5
set ROUTE_HOLD_MARGIN 8

# POWER
# Static drop budget of the top grid, and the power that the IR analysis
# gives each macro. The tile figure is twice what its placed netlist draws at
# default activity, until the tile's power run replaces it.
set IR_DROP_LIMIT_PCT 2.0
set TILE_POWER 25e-3          ;# W
set PORT_SRAM_POWER 1.5e-3     ;# W
set SPINE_SRAM_POWER 2.5e-3    ;# W
set BUMP_PITCH 50.0            ;# um, each rail
set BUMP_SIZE 16.0             ;# um

# SPEED GRADE
# A speed grade's own settings files, read last and in order, replace values
# above.
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach file $::env(GRADE_SETTINGS) { source $file }
}
