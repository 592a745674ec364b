# Slice timing constraints

# The speed grade's file sets the functional period (grade_period: 1,176 ps
# at 850 MHz, the default, or 1,111 ps at 900 MHz) before it sources this
# file, and every port budget follows from it. A mode file may set the clock's
# own period (slice_period), as scan shift does. The layout flow reads the
# grade's file alone, so scan_en stays free there and the shift paths get hold
# repair. Times are in ps and loads in fF, as in the ASAP7 libraries.
if {![info exists grade_period]} {
  set grade_period 1176
}
if {![info exists slice_period]} {
  set slice_period $grade_period
}

# Core clock
create_clock -name clk -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set clock_port [get_ports clk]
set edge_inputs [get_ports {rst_n disp_valid disp_data[*] disp_column[*] kill_mask[*] clear_mask[*]}]
set remote_wakeup [get_ports {wk_in_valid[*] wk_in_tag[*] wk_in_vector[*] wk_in_latency[*]}]
set edge_outputs [get_ports {free_count[*] wk_out_valid wk_out_tag[*] wk_out_vector[*] wk_out_latency[*] iss_valid iss_data[*] event_replay event_kill_count[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads of the top
# Timing views are written with no driver, because write_timing_model would
# count the clock port's driving cell into every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_port
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $edge_inputs $remote_wakeup $scan_inputs]
}
set_load 3 [concat $edge_outputs $scan_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Dispatch, masks and reset are launched late by the top and registered at the edge, so the top keeps
# the period less 35 ps of uncertainty and 150 ps (1176 - 35 - 150 = 991 ps at 850 MHz, 926 ps at
# 900 MHz) and the slice 150 ps; no top register launches in under 20 ps at FF.
set edge_budget [expr {$grade_period - 35 - 150}]
set_input_delay {*}$outside -max $edge_budget $edge_inputs
set_input_delay {*}$outside -min 20 $edge_inputs

# Remote wakeup buses leave another slice's register within 150 ps (20 ps at FF at the least) and
# cross 450 um of repeated M7 in 300 ps, so they arrive at 450 ps at either grade and leave
# 1176 - 35 - 450 = 691 ps at 850 MHz and 1111 - 35 - 450 = 626 ps at 900 MHz.
set_input_delay {*}$outside -max 450 $remote_wakeup
set_input_delay {*}$outside -min 20 $remote_wakeup

# Outputs are registered and reach their pins within 150 ps of the clock, which leaves the top,
# or another slice's spine and compare, the same budget as the edge inputs.
set_output_delay {*}$outside -max $edge_budget $edge_outputs
set_output_delay {*}$outside -min 0 $edge_outputs

# Scan ports carry data in shift mode only and cross the top like a wakeup bus, 450 ps each
# way, which also keeps the chain ends near the pins when the flow times them at the functional period.
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 450 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Drop the grade's and mode's settings, so that a later file in the same session sets its own
unset -nocomplain grade_period slice_period
