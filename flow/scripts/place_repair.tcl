# Placement setup repair

# Repair setup once the design is placed. Registers that drive both a port and
# the slice's own compare array (wk_out_*) need their port branch split off,
# which repair_design does not do.
repair_timing_helper -setup
