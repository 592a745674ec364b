# Perch-IQ top timing constraints
#
# Times are in ps and loads in fF, as the ASAP7 libraries give them. The mode
# files set the periods before they source this file. The implementation flow
# reads this file alone, so scan_en is left free and shift paths get hold repair.

# The speed grade's file sets the functional core period (grade_period: 1,176 ps
# at 850 MHz, the default, or 1,111 ps at 900 MHz) and the core-side port
# budgets that the specification gives the grade, before it sources this file.
if {![info exists grade_period]} {
  set grade_period 1176
}
if {![info exists core_budgets]} {
  # Lane input, credit output, load-report input and issue output, in ps
  set core_budgets {530 590 640 590}
}
lassign $core_budgets lane_budget credit_budget report_budget issue_budget
if {![info exists core_period]} {
  set core_period $grade_period
}
if {![info exists fabric_period]} {
  set fabric_period 2000
}
if {![info exists scan_delay]} {
  set scan_delay 100
}

# Core and fabric clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set lane_inputs [get_ports {rn*_valid rn*_data[*]}]
set credit_outputs [get_ports rn*_credit]
set report_inputs [get_ports {ld*_valid ld*_column[*] ld*_status[*]}]
set issue_outputs [get_ports {iss*_valid iss*_data[*]}]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set reset_inputs [get_ports {rst_n hresetn}]

# Chains 0 to 39 shift on clk, chain 40 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fabric_scan_in [get_ports {scan_in[40]}]
set fabric_scan_out [get_ports {scan_out[40]}]
set scan_enable [get_ports scan_en]

# Drivers and loads
# Timing views are written with no driver, because write_timing_model would
# count the clock port's driving cell into every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Rename lanes and credits
set_input_delay {*}$core -max $lane_budget $lane_inputs
set_input_delay {*}$core -min 20 $lane_inputs
set_output_delay {*}$core -max $credit_budget $credit_outputs
set_output_delay {*}$core -min 0 $credit_outputs

# Load-pipe reports
set_input_delay {*}$core -max $report_budget $report_inputs
set_input_delay {*}$core -min 20 $report_inputs

# Issue ports
set_output_delay {*}$core -max $issue_budget $issue_outputs
set_output_delay {*}$core -min 0 $issue_outputs

# AHB-Lite slave on the fabric clock
set_input_delay {*}$fabric -max 800 $bus_inputs
set_input_delay {*}$fabric -min 40 $bus_inputs
set_output_delay {*}$fabric -max 800 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# Scan ports carry data in shift mode only, where the tester's budget is 5 ns.
# Elsewhere they get 100 ps, which keeps the chain ends short in the flow
# without timing the scan enable's tree against a functional budget. scan_en
# counts from clk alone, and its paths to hclk flops fall under the crossing
# bound below.
set_input_delay {*}$core -max $scan_delay $core_scan_in
set_input_delay {*}$core -min 20 $core_scan_in
set_output_delay {*}$core -max $scan_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $scan_delay $fabric_scan_in
set_input_delay {*}$fabric -min 20 $fabric_scan_in
set_output_delay {*}$fabric -max $scan_delay $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
set_input_delay {*}$core -max $scan_delay $scan_enable
set_input_delay {*}$core -min 20 $scan_enable

# Resets
# rst_n and hresetn are asynchronous and enter two-flop synchronizers in both
# domains. Their paths are bounded to one core period of the grade, and hold is dropped
# because such an input may change at any time.
set_max_delay $grade_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and hclk
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer, or in a register that a synchronized handshake enables while
# the counter value is held stable. Setup is bounded to one core period of the grade from
# register to register without the trees, and hold does not apply.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Drop the grade's and mode's settings, so that a later file in the same session sets its own
unset -nocomplain grade_period core_budgets core_period fabric_period scan_delay
