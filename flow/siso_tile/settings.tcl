# FLOORPLAN
# The outline follows the synthesized cell area until RTL freeze, when
# DIE_AREA (0 0 width height) is fixed here. The aspect ratio is that of the
# tile slot of the block floorplan (58 um high, 84 um wide).
set CORE_UTILIZATION 58
set CORE_ASPECT_RATIO [expr {58.0 / 84.0}]
set DIE_AREA {}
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
# The density leaves about 7% of the core over the cell area for the clock
# tree, repair buffers and hold padding that come later.
set PLACE_DENSITY 0.65

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4
