# FLOORPLAN
# The four-stage tile, sized so that the routed tile fills 58% of its core.
# It keeps the grade's width, and the top takes the height it gives back
# into the spine's south margin and the top margin.
set DIE_AREA {0 0 92.286 66.150}

# CLOCK TREE
# Leaves are clustered and sized for the clock slew limit rather than for the
# least skew. They aim at 60 ps at SS, drive up to 64 pins over up to 100 um,
# and no 12x or 16x buffer stands below the root.
set CTS_BUFFERS {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CTS_LEAF_SLEW 60
set CTS_MAX_SINK_SLEW 60
set CTS_CLUSTER_SIZE 64
set CTS_CLUSTER_DIAMETER 100
