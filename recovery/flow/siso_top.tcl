# FLOORPLAN
# The 2.2 tile is 2.970 um lower than the grade's. The spine's south margin
# and the top margin take that height back, so that the outline and every
# SRAM stay where 1.0 has them.
set SPINE_MARGIN_SOUTH 8.10
set TOP_MARGIN 5.87

# PLACEMENT
# Placement repair joined ahb_hwdata[0] to logic past its port buffer.
set KEEP_PORT_NETS 1

# CLOCK TREE
# Sink clusters of at most 50 um, so that a gated branch spread over the
# spine gets leaves of its own rather than a single buffer.
set CTS_CLUSTER_DIAMETER 50
