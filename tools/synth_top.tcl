# Top synthesis
#
# gatesyn tools/synth_top.tcl OUT_DIR [SLICE_LIB [RTL_DIR]], from the
# repository root. Without SLICE_LIB the slices are black boxes with guessed
# port times. RTL_DIR, rtl by default, names the folder of the RTL.

lassign $argv out_dir slice_lib rtl_dir
if {$out_dir eq ""} {
  puts stderr "usage: gatesyn tools/synth_top.tcl OUT_DIR \[SLICE_LIB \[RTL_DIR\]\]"
  exit 2
}
if {$rtl_dir eq ""} {
  set rtl_dir rtl
}
file mkdir $out_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 4
if {[info exists ::env(TOP_THREADS)]} {
  set threads $::env(TOP_THREADS)
}

# Read the slow corner in LVT
# The first library names the units, so flops come out LVT.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}

# Read the RVT sequential cells for the clock-gate wrapper alone
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read the slice's timing view last, since a macro's library must not set the units
if {$slice_lib ne ""} {
  read_liberty $slice_lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform_dir/setRC.tcl
set_thread_count $threads

# Bar cells that the flow cannot use
# DFFHQx4 has no scan twin, and the scan swap needs a plain rising flop with QN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register of the RTL
# The sign-off RTL check pairs registers by name, so none may be merged or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL with the slice as a black box
read_rtl -top iq_top -blackbox iq_slice [lsort [glob $rtl_dir/*.v]]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
# The grade's constraints: TOP_SYNTH_SDC, or the 850 MHz grade's
set sdc_file constraints/iq_top.sdc
if {[info exists ::env(TOP_SYNTH_SDC)]} {
  set sdc_file $::env(TOP_SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 8 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/paths.txt
write_netlist $out_dir/iq_top.v
puts "synthesis of iq_top written to $out_dir"
