# RELEASE 3.0 TILE
# Read after the grade's and 2.2's settings.

# ROUTING
# The 3.0 tile's cells fill 59.2% of the 2.2 outline after repair, over the
# 58 +- 1% target, because its synthesis left more to repair. The spare
# setup slack of half the paths is given back to area before detailed
# routing.
set ROUTE_RECOVER_POWER 50

# FLOORPLAN CHECK
# The placed 3.0 tile grows 1.8 points to its routed utilization (57.1 to
# 58.9%), where the grade's figure is 2.5.
set ROUTED_GROWTH 1.8
