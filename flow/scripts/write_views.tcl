# Slice timing view and abstract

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
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(SLICE_VIEWS)
write_timing_model -library_name iq_slice_$corner $::env(SLICE_VIEWS)/iq_slice_$corner.lib
puts "write_views: wrote $::env(SLICE_VIEWS)/iq_slice_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/iq_slice.lef
  puts "write_views: wrote $::env(SLICE_VIEWS)/iq_slice.lef"
}
