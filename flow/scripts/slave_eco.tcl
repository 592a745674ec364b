# Counter slave repair on the routed top

# Run in the flow's environment with FLOW_VARIANT naming the ECO, after the
# base run's 5_2_route.odb and 5_1_grt.sdc were copied into its results. The
# slave's next state is a function of state_q and its inputs. The repaired
# machine equals the old one fed a state whose bit 0 is set in the
# write-data state (100) while core_ready_q is low, since the old machine
# then takes the clear-wait branch (101), which ends the transfer with ERROR.
# So the functional loads of state_q[0] move to a net that carries the
# complement of that bit: QN0 & (QN2 | Q1 | core_ready_q).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# Find a flop of the slave by its register name
proc slave_flop {register} {
  foreach instance [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$instance getName]]
    if {[string first "u_ahb_slave.$register\$" $name] == 0} {
      return $instance
    }
  }
  error "slave_eco: no flop for u_ahb_slave.$register"
}

set state0 [slave_flop {state_q[0]}]
set state1 [slave_flop {state_q[1]}]
set state2 [slave_flop {state_q[2]}]
set ready [slave_flop core_ready_q]
foreach flop [list $state0 $state1 $state2 $ready] {
  puts "slave_eco: [$flop getName] ([[$flop getMaster] getName])"
}
set state0_n [[$state0 findITerm QN] getNet]
set state1_n [[$state1 findITerm QN] getNet]
set state2_n [[$state2 findITerm QN] getNet]
set ready_n [[$ready findITerm QN] getNet]

# Record the functional loads of state_q[0] before the edit
# The scan input of the next flop in the chain stays on the flop's output.
set loads {}
foreach iterm [$state0_n getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    puts "slave_eco: [[$iterm getInst] getName]/SI stays on the flop"
    continue
  }
  lappend loads $iterm
}
puts "slave_eco: [llength $loads] functional loads of state_q\[0\]"

# Add the cells and their nets
set inverter [$db findMaster INVx1_ASAP7_75t_L]
set gate [$db findMaster OA31x2_ASAP7_75t_L]
set state1_inverter [odb::dbInst_create $block $inverter eco_slave_state1_inv]
set ready_inverter [odb::dbInst_create $block $inverter eco_slave_ready_inv]
set state0_gate [odb::dbInst_create $block $gate eco_slave_state0_gate]
set state1_q [odb::dbNet_create $block eco_slave_state1_q]
set ready_q [odb::dbNet_create $block eco_slave_ready_q]
set state0_eco_n [odb::dbNet_create $block eco_slave_state0_n]

[$state1_inverter findITerm A] connect $state1_n
[$state1_inverter findITerm Y] connect $state1_q
[$ready_inverter findITerm A] connect $ready_n
[$ready_inverter findITerm Y] connect $ready_q
[$state0_gate findITerm A1] connect $state2_n
[$state0_gate findITerm A2] connect $state1_q
[$state0_gate findITerm A3] connect $ready_q
[$state0_gate findITerm B1] connect $state0_n
[$state0_gate findITerm Y] connect $state0_eco_n

# Move the loads to the new net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $state0_eco_n
}

# Place the new cells beside the flop, with every other cell held
set box [$state0 getBBox]
foreach instance [list $state1_inverter $ready_inverter $state0_gate] {
  $instance setLocation [$box xMin] [$box yMin]
  $instance setPlacementStatus PLACED
}
set locked {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED" && [string first eco_slave_ [$instance getName]] != 0} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
global_connect
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again
global_route -start_incremental
foreach net [list $state0_n $state1_n $state2_n $ready_n $state1_q $ready_q $state0_eco_n] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set arguments {-verbose 1}
foreach {variable option} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend arguments $option $::env($variable)
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log {*}$arguments

# Report the repaired paths and save
estimate_parasitics -global_routing
report_checks -through [$state0_gate findITerm Y] -path_delay max -format end
report_checks -through [$state0_gate findITerm Y] -path_delay min -format end
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "slave_eco: done"
