# FLOORPLAN
# The five-stage tile keeps the outline of 2.0.
set DIE_AREA {0 0 92.286 69.120}
