# Wire estimates of the top at placement and at global route

# Write both estimates of one routed-globally database as SPEF, so that each
# net's placement figures can be set against its global routes' layers.
# DUMP_DB names the database and DUMP_DIR the folder.
read_db $::env(DUMP_DB)
source $::env(LAYER_PARASITICS_FILE)
file mkdir $::env(DUMP_DIR)

# Estimate as the placement stages do
estimate_parasitics -placement -spef_file $::env(DUMP_DIR)/placement.spef

# Estimate from the global routes
estimate_parasitics -global_routing -spef_file $::env(DUMP_DIR)/global_route.spef
puts "diagnose_rc: wrote $::env(DUMP_DIR)/placement.spef and global_route.spef"
