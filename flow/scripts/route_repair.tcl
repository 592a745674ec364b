# Routed timing repair

# Repair setup and hold once more on extracted wires, which put hold at the
# fast corner a few ps below what the placement estimates promised.
repair_routed_timing -setup_margin 10 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
