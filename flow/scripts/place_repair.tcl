# Placement setup repair

# Repair setup on the placed design, so that the tree is built on paths that
# meet. The flow's own step here only sizes and buffers for slew and load.
repair_timing_helper -setup
