# Timing of one level at every corner

# Inputs from the environment
proc fail {message} {
  puts "level: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input {name} {
  set path [setting $name]
  foreach file $path {
    if {![file readable $file]} {
      fail "$file ($name) is missing"
    }
  }
  return $path
}

set level [setting LEVEL_NAME]
set mode [setting LEVEL_MODE]
set corners [setting LEVEL_CORNERS]
set out [setting LEVEL_OUT]
set sdc [input LEVEL_SDC]
file mkdir $out

# Read cells, layout and parasitics of every corner
puts "level: $level $mode at [join $corners {, }], reading cells and layout"
define_corners {*}$corners
foreach lef [input LEVEL_LEFS] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib [input LEVEL_LIBS_$corner] {
    read_liberty -corner $corner $lib
  }
}
read_def [input LEVEL_DEF]

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner [input LEVEL_SPEF_$corner]
  }
}
read_parasitics

# Keep the project's constraints as they are resolved
# Resolve at one corner only. With several corners loaded, at_mean_arrival
# picks one register for all of them, while sign-off picks one for each
# corner in a session of its own.
set resolved ""
if {[info exists ::env(LEVEL_RESOLVE)] && $::env(LEVEL_RESOLVE) ne ""} {
  set resolved $::env(LEVEL_RESOLVE)
  if {[llength $corners] != 1} {
    fail "a resolved file is written at one corner, not at [join $corners {, }]"
  }
  source [file join [file dirname [info script]] resolve_sdc.tcl]
  resolve::start $sdc
}

# Refuse any file outside the given folder, so that a constraint that still
# needs the port budget procedures stops the read
if {[info exists ::env(LEVEL_SOURCE_ONLY)] && $::env(LEVEL_SOURCE_ONLY) ne ""} {
  set ::allowed [file normalize $::env(LEVEL_SOURCE_ONLY)]
  rename ::source ::level_source
  proc ::source {args} {
    set path [file normalize [lindex $args end]]
    if {[string first $::allowed/ $path] != 0} {
      error "source of $path refused, only files in $::allowed are read"
    }
    uplevel 1 [list ::level_source {*}$args]
  }
  puts "level: source reads files in $::allowed only"
}

# Read the constraints behind a built tree, as sign-off does
# The project's files are sourced, as sign-off sources them, so that every
# call keeps the file and line that it came from.
puts "level: reading constraints $sdc"
set ::clock_tree_built 1
if {$resolved ne ""} {
  set status [catch {source $sdc} message]
} else {
  set status [catch {read_sdc $sdc} message]
}
if {$status} {
  fail "the constraints stopped: $message"
}
puts "level: constraints read"
if {$resolved ne ""} {
  resolve::stop
}
set_propagated_clock [all_clocks]

# Read the parasitics again, because a set_load after them is otherwise
# timed on the old load
read_parasitics

# Summarize slack at each corner
set stream [open $out/summary.tsv w]
puts $stream "level\t$level"
puts $stream "mode\t$mode"
puts $stream "sdc\t$sdc"
foreach corner $corners {
  foreach side {max min} check {setup hold} {
    set wns [worst_slack -$side -scene $corner]
    set tns [total_negative_slack -$side -scene $corner]
    puts $stream "${corner}_${check}_wns_ps\t[format %.3f $wns]"
    puts $stream "${corner}_${check}_tns_ps\t[format %.3f $tns]"
    puts "level: $level $mode $corner $check WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
  }
}
close $stream

# Write every endpoint's slack and the worst paths at each corner
# The reports are redirected to their files, because with_output_to_variable
# catches nothing of them in OpenROAD.
foreach corner $corners {
  foreach side {max min} check {setup hold} {
    report_checks -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -format end -digits 3 > $out/${corner}_${check}_endpoints.rpt
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $out/${corner}_${check}.rpt
  }
}

# Write the constraints as the timer holds them
write_sdc -digits 6 $out/constraints.sdc
puts "level: constraints as held in $out/constraints.sdc"

if {$resolved eq ""} {
  puts "level: reports in $out"
  exit 0
}

# Find each reference register's arrival and the mean
set corner [lindex $corners 0]
set arrivals {}
foreach reference $resolve::references {
  lassign $reference clock pin
  set register [get_pins $pin]
  set reaching [lmap item [get_property $register clocks] { get_name $item }]
  if {$reaching ne [list $clock]} {
    fail "$pin is reached by [expr {[llength $reaching] ? [join $reaching {, }] : {no clock}}], not by $clock alone"
  }
  set arrival [expr {([get_property $register arrival_min_rise] + [get_property $register arrival_max_rise]) / 2}]
  set mean [mean_clock_arrival $clock $corner]
  lappend arrivals [list $clock $corner $arrival $mean $pin]
  puts "level: $clock counts from $pin at $corner, [format %.1f $arrival] ps against a mean of [format %.1f $mean] ps"
}
set stream [open $out/references.tsv w]
puts $stream "clock\tcorner\tarrival_ps\tmean_ps\tregister"
foreach row $arrivals {
  lassign $row clock corner arrival mean pin
  puts $stream "$clock\t$corner\t[format %.3f $arrival]\t[format %.3f $mean]\t$pin"
}
close $stream

# Write the resolved file
set stream [open $sdc]
set title [string trimleft [gets $stream] "# "]
close $stream
set note "Written by scripts/level_timing.tcl from $sdc on the final layout of\
  $level and its parasitics at $corner. Every port budget counts from the\
  register that at_mean_arrival finds nearest the mean clock arrival at\
  $corner, as sign-off's session of that corner does. Time the layout at\
  $corner with this file and the file of each other corner at its own. Times\
  are in ps and loads in fF, as in the ASAP7 libraries. The clocks are left\
  ideal, as in the project's constraints, so propagate them when you time the\
  layout."

# Fill the note to 76 columns
set header [list "$title, resolved at $corner" ""]
set line ""
foreach word $note {
  if {$line ne "" && [string length "$line $word"] > 76} {
    lappend header $line
    set line $word
  } else {
    set line [string trimleft "$line $word"]
  }
}
lappend header $line
file mkdir [file dirname $resolved]
resolve::write $resolved $header $arrivals
puts "level: resolved constraints in $resolved"
puts "level: reports in $out"
