# Floorplan setup

# Apply the dont-use list, because the floorplan step repairs timing before
# any step has read it.
set_dont_use $::env(DONT_USE_CELLS)

