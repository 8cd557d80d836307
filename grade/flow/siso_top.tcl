# FLOORPLAN
# The taller tiles take their room from the band gap, the spine margins and the
# top margin, so that the outline and every SRAM stay where 1.0 has them.
set BAND_GAP 2.0
set SPINE_MARGIN_SOUTH 5.13
set SPINE_MARGIN_NORTH 4.3
set TOP_MARGIN 2.9

# PINS
# The west pins keep the span between 1.0's tile rows.
set WEST_PIN_SPAN {118.800 180.900}

# SPARE CELLS
# Twenty groups of seven gates, about 1% of the synthesized top, near the logic
# that the placed top shows for each block (points in um). Seven stand on the
# sequencer at the west end of the spine and one by its launch logic in the
# south band, four on the AHB register file, and eight in the gaps of the south
# band that carry the output path.
set SPARE_CELLS {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R
    AO21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_R
set SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_R
set SPARE_POINTS {
    {12 130} {32 130} {45 138} {12 145} {32 145} {12 170} {30 170} {190 45}
    {8 152} {28 152} {28 162} {45 155}
    {105 40} {150 47} {200 40} {215 30} {255 47} {310 40} {360 30} {362 47}
}
