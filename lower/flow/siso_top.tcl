# RELEASE 3.0, A LOWER BLOCK
# Read after the grade's and 2.2's settings.

# FLOORPLAN
# The three boundary SRAMs move from the spine into the gaps between the
# pairs of the south band, which grows from 50.0 to 54.8 um (46.8 um macros
# over the 8.0 um port strip). The spine keeps its logic and wires alone. The
# height is whole rows: 54.8 + 2.0 + 2 x 66.15 + SPINE_HEIGHT + TOP_MARGIN
# rounds up to 848 rows of 0.27 um and two 1.08 um core margins, 231.12 um.
set BOUNDARY_SRAM_REGION band
set BOUNDARY_SRAM_ORIENT R0
set BOUNDARY_SRAM_BACK_GAP 4.0
set SPINE_HEIGHT 39.0
set TOP_MARGIN 3.0
set DIE_AREA {0 0 414.990 231.120}

# PINS
# The west pins face the new spine, between the tile rows.
unset -nocomplain WEST_PIN_SPAN

# SPARE CELLS
# Twenty groups at the sequencer and its launch logic, the AHB register file
# and the output path, as in 2.2, moved with the floorplan.
set SPARE_POINTS {
    {12 128} {32 128} {45 134} {12 142} {32 142} {12 156} {30 156} {188 45}
    {8 140} {28 140} {28 150} {45 145}
    {85 40} {150 47} {188 30} {215 5} {255 47} {292 40} {360 30} {362 47}
}
