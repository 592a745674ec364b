# Placement setup repair

# Repair setup once the spine is placed. The wakeup buses cross half the die to
# the dispatch logic and the crossbar crosses it again to the far slices, so
# those wires need buffers sized for timing before the tree is built.
repair_timing_helper -setup
