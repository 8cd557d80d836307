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

# PLACEMENT
# The boundary unit's registers for each tile go into a strip of the spine
# beside that tile's pins: its read captures and the pending and hold
# registers of its writes. Left free, they spread between the band and the
# spine, and their gated clock branches grow deep enough to lift the flat
# skew at SS from 82.9 to 94.6 ps.
set PLACE_REGIONS {
    boundary_tile0 {5.040 122.85 97.326 129.33} {{^u_boundary\.g_tile\\?\[0\\?\]\.}}
    boundary_tile1 {109.248 122.85 201.534 129.33} {{^u_boundary\.g_tile\\?\[1\\?\]\.}}
    boundary_tile2 {213.504 122.85 305.790 129.33} {{^u_boundary\.g_tile\\?\[2\\?\]\.}}
    boundary_tile3 {317.712 122.85 409.998 129.33} {{^u_boundary\.g_tile\\?\[3\\?\]\.}}
    boundary_tile4 {5.040 155.25 97.326 161.73} {{^u_boundary\.g_tile\\?\[4\\?\]\.}}
    boundary_tile5 {109.248 155.25 201.534 161.73} {{^u_boundary\.g_tile\\?\[5\\?\]\.}}
    boundary_tile6 {213.504 155.25 305.790 161.73} {{^u_boundary\.g_tile\\?\[6\\?\]\.}}
    boundary_tile7 {317.712 155.25 409.998 161.73} {{^u_boundary\.g_tile\\?\[7\\?\]\.}}
}

# PINS
# The west pins face the new spine, between the tile rows.
unset -nocomplain WEST_PIN_SPAN

# SPARE CELLS
# Twenty groups at the sequencer and its launch logic, the AHB register file
# and the output path, as in 2.2, moved with the floorplan and kept out of
# the boundary strips.
set SPARE_POINTS {
    {12 131} {32 131} {45 136} {12 142} {32 142} {12 152} {30 152} {188 45}
    {8 140} {28 140} {28 150} {45 145}
    {85 40} {150 47} {188 30} {215 5} {255 47} {292 40} {360 30} {362 47}
}

# POWER GRID
# The 3.0 tile's obstructions on M6 stop the core strap at the east edge of
# tile 0 short of the M7 strap above it, where pdngen then nests via arrays.
set PDN_DROP_NESTED_VIAS 1

# TIMING ECO
# The routed top is sized on the paths under this setup margin at SS, and
# finished from that stage (lower/flow/eco.tcl).
set ECO_SETUP_MARGIN 15
set FINISH_FROM eco
