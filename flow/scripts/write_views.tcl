# Timing view and abstract

# Run in the flow's environment with CORNERS naming one corner. With several
# corners loaded, every view would get the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints without port drivers, since write_timing_model would
# count the clock port's driving cell into every arc
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the corner's timing view, and the abstract once
set name $::env(VIEW_NAME)
set folder $::env(VIEW_DIR)
set corner $::env(CORNERS)
file mkdir $folder
write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib
puts "write_views: wrote $folder/${name}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
  puts "write_views: wrote $folder/$name.lef"
}
