# FLOORPLAN
# The grade's own outline, sized so that the routed tile fills 58% of its core.
set DIE_AREA {0 0 92.286 69.120}

# SPARE CELLS
# A group holds the gates below with a TIELO and a TIEHI cell. A 5 x 5 grid of
# groups gives 175 gates, about 1% of the synthesized tile.
set SPARE_CELLS {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R
    AO21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_R
set SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_R
set SPARE_GRID {5 5}

# SCAN
# 5,223 flops on the five chains that the tile's ports allow give chains of
# about 1,045 flops.
set SCAN_CHAIN_LIMIT 1050
