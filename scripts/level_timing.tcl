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
set resolved ""
if {[info exists ::env(LEVEL_RESOLVE)] && $::env(LEVEL_RESOLVE) ne ""} {
  set resolved $::env(LEVEL_RESOLVE)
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
foreach corner $corners {
  foreach side {max min} check {setup hold} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 3
    }
    set stream [open $out/${corner}_${check}_endpoints.rpt w]
    puts $stream $text
    close $stream
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
    }
    set stream [open $out/${corner}_${check}.rpt w]
    puts $stream $text
    close $stream
  }
}

# Write the constraints as the timer holds them
write_sdc -digits 6 $out/constraints.sdc
puts "level: constraints as held in $out/constraints.sdc"

if {$resolved eq ""} {
  puts "level: reports in $out"
  exit 0
}

# Find each reference register's arrival and the mean at every corner
set arrivals {}
foreach reference $resolve::references {
  lassign $reference clock pin
  foreach corner $corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "no rising arrival of $clock at $pin at $corner"
    }
    set arrival [expr {($early + $late) / 2}]
    set mean [mean_clock_arrival $clock $corner]
    lappend arrivals [list $clock $corner $arrival $mean $pin]
  }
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
set corner_text [join [lrange $corners 0 end-1] ", "]
if {[llength $corners] > 1} {
  append corner_text " and [lindex $corners end]"
}
set note "Written by scripts/level_timing.tcl from $sdc on the final layout of\
  $level and its parasitics at $corner_text. Every port budget counts from the\
  register that at_mean_arrival finds nearest the mean clock arrival at all of\
  these corners at once. Times are in ps and loads in fF, as in the ASAP7\
  libraries. The clocks are left ideal, as in the project's constraints, so\
  propagate them when you time the layout."

# Fill the note to 76 columns
set header [list "$title, resolved" ""]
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
