# Slice synthesis

# Run from the repository root: gatesyn tools/synth_slice.tcl OUT_DIR [ENTRIES]
# ENTRIES overrides the RTL's own value for trial builds only.
lassign $argv out_dir entries
if {$out_dir eq ""} {
  puts stderr "usage: gatesyn tools/synth_slice.tcl OUT_DIR \[ENTRIES\]"
  exit 2
}
file mkdir $out_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner, LVT first
# The first library names the units and LVT wins ties, so flops come out LVT.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
foreach group {INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}

# Read the RVT sequential cells for the clock-gate wrapper alone
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform_dir/setRC.tcl
set_thread_count 8

# Bar cells that the flow cannot use
# DFFHQx4 has no scan twin, and the scan swap needs a plain rising flop with QN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use {TIEHI*_SL TIELO*_SL}

# Keep every register of the RTL
# The sign-off RTL check pairs registers by name, so none may be merged or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
if {$entries ne ""} {
  lappend rtl_options -parameter ENTRIES=$entries
}
read_rtl -top iq_slice {*}$rtl_options {
  rtl/iq_slice.v
  rtl/iq_slice_entry.v
  rtl/iq_source_update.v
  rtl/iq_age_matrix.v
  rtl/iq_clock_gate.v
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
# The grade's constraints: SLICE_SYNTH_SDC, or the 850 MHz grade's
set sdc_file constraints/iq_slice.sdc
if {[info exists ::env(SLICE_SYNTH_SDC)]} {
  set sdc_file $::env(SLICE_SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/iq_slice.v
puts "synthesis of iq_slice written to $out_dir"
