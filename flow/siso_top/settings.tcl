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

# PLACEMENT
set PLACE_DENSITY 0.6

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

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
# A speed grade's own settings file, read last, replaces values above.
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
