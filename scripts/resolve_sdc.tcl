# Resolved constraints

# Calls kept from the project's files
namespace eval resolve {
  variable folder ""
  variable calls {}
  variable queries {}
  variable references {}

  variable constraints {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate
    set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
    set_case_analysis set_logic_zero set_logic_one set_logic_dc
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_transition set_max_capacitance set_min_capacitance set_max_fanout
    set_min_pulse_width set_max_time_borrow set_clock_gating_check set_data_check group_path
    set_ideal_network set_ideal_latency set_ideal_transition set_max_area
    set_operating_conditions set_wire_load_model set_wire_load_mode set_units set_cmd_units
  }
  variable lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers}
  variable finders {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
    LibertyCell get_lib_cells LibertyPort get_lib_pins}
}

# Tell whether a call comes straight from a file of the constraints folder
proc resolve::site {frame} {
  variable folder
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
    return {}
  }
  set file [file normalize [dict get $frame file]]
  if {[file dirname $file] ne $folder} {
    return {}
  }
  return [list $file [dict get $frame line]]
}

proc resolve::object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return {}
}

proc resolve::object_name {object} {
  if {[object_type $object] eq "Clock"} {
    return [get_name $object]
  }
  return [get_full_name $object]
}

proc resolve::braced {words} {
  set text [join $words " "]
  if {[string first "\{" $text] >= 0 || [string first "\}" $text] >= 0 || [string first "\\" $text] >= 0} {
    error "resolve: cannot write '$text' in braces"
  }
  if {[llength $words] == 1 && [regexp {^[-\w.:/*]+$} $text]} {
    return $text
  }
  return "\{$text\}"
}

# Write a word of a call: a number or option as it stands, objects by the
# lookup that found them or else by name
proc resolve::render {word} {
  variable queries
  variable finders
  if {[dict exists $queries $word]} {
    return [lindex [dict get $queries $word] 0]
  }
  if {[catch {llength $word} count] || $count == 0} {
    return [braced [list $word]]
  }
  foreach element $word {
    if {[object_type $element] eq ""} {
      return [braced [list $word]]
    }
  }

  # Split a list of objects into the lookups it was joined from
  set type [object_type [lindex $word 0]]
  set patterns {}
  set position 0
  while {$position < $count} {
    set element [lindex $word $position]
    if {[object_type $element] ne $type} {
      error "resolve: a list holds objects of types $type and [object_type $element]"
    }
    set matched 0
    dict for {result entry} $queries {
      lassign $entry expression simple
      set length [llength $result]
      if {$simple ne "" && $length > 1 && [lrange $word $position [expr {$position + $length - 1}]] eq $result} {
        lappend patterns {*}$simple
        incr position $length
        set matched 1
        break
      }
    }
    if {!$matched} {
      lappend patterns [object_name $element]
      incr position
    }
  }
  return "\[[dict get $finders $type] [braced $patterns]\]"
}

# Keep a lookup's result with the words that make it again
proc resolve::lookup {command real args} {
  variable queries
  set result [uplevel 1 [list $real {*}$args]]
  if {[site [info frame -1]] ne "" && [llength $result]} {
    set expression "\[$command[join [lmap word $args { string cat " " [braced $word] }] {}]\]"
    set simple {}
    if {[llength $args] == 1 && [string index [lindex $args 0] 0] ne "-" && $command ni {all_inputs all_outputs all_clocks all_registers}} {
      set simple [lindex $args 0]
    }
    dict set queries $result [list $expression $simple]
  }
  return $result
}

proc resolve::constrain {command real args} {
  variable calls
  variable references
  set where [site [info frame -1]]
  if {$where ne ""} {
    set reference {}
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
      set clock [lindex $args [lsearch -exact $args -clock]+1]
      if {[object_type $clock] eq "Clock"} {
        set clock [get_name $clock]
      }
      set reference [list $clock [get_full_name [lindex $args $at+1]]]
      if {[lsearch -exact $references $reference] < 0} {
        lappend references $reference
      }
    }
    lappend calls [list {*}$where $command [lmap word $args { render $word }] $reference]
  }
  uplevel 1 [list $real {*}$args]
}

# Wrap the constraint and lookup commands that this timer has
proc resolve::start {sdc} {
  variable folder [file normalize [file dirname $sdc]]
  variable constraints
  variable lookups
  foreach command $constraints {
    if {[info commands ::$command] ne ""} {
      rename ::$command ::resolve::real_$command
      interp alias {} ::$command {} ::resolve::constrain $command ::resolve::real_$command
    }
  }
  foreach command $lookups {
    if {[info commands ::$command] ne ""} {
      rename ::$command ::resolve::real_$command
      interp alias {} ::$command {} ::resolve::lookup $command ::resolve::real_$command
    }
  }
}

# Put the wrapped commands back
proc resolve::stop {} {
  variable constraints
  variable lookups
  foreach command [concat $constraints $lookups] {
    if {[info commands ::resolve::real_$command] ne ""} {
      interp alias {} ::$command {}
      rename ::resolve::real_$command ::$command
    }
  }
}

# Leading comment lines of the paragraph that holds a line
proc resolve::paragraph {lines line} {
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $lines $first-1]] ne ""} {
    incr first -1
  }
  set comments {}
  for {set index $first} {$index < [llength $lines]} {incr index} {
    set text [lindex $lines $index]
    if {![string match "#*" [string trim $text]]} {
      break
    }
    lappend comments [string trim $text]
  }
  return [list $first $comments]
}

# Write the kept calls as plain SDC, each group under the project's own
# comments and the reference register of its port budgets
proc resolve::write {path header arrivals} {
  variable calls
  variable references
  set stream [open $path w]
  foreach line $header {
    puts $stream [string trimright "# $line"]
  }
  if {[llength $references]} {
    puts $stream "#"
    puts $stream "# Reference registers, clock arrival midway between early and late (ps)"
    puts $stream "# clock  corner  arrival   mean  register"
    foreach row $arrivals {
      lassign $row clock corner arrival mean pin
      puts $stream [format "# %-5s  %-6s %8.1f %6.1f  %s" $clock $corner $arrival $mean $pin]
    }
  }

  set texts {}
  set groups {}
  foreach call $calls {
    lassign $call file line command words reference
    if {![dict exists $texts $file]} {
      set source_stream [open $file]
      dict set texts $file [split [read $source_stream] \n]
      close $source_stream
    }
    lassign [paragraph [dict get $texts $file] $line] first comments
    set group [list $file $first]
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create notes $comments counted {} lines {}]
    }
    dict with groups $group {
      if {[llength $reference] && [lsearch -exact $counted $reference] < 0} {
        lappend counted $reference
      }
      lappend lines [join [list $command {*}$words] " "]
    }
  }

  # Groups keep the order of their first call
  dict for {group entry} $groups {
    puts $stream ""
    foreach comment [dict get $entry notes] {
      puts $stream $comment
    }
    foreach reference [dict get $entry counted] {
      puts $stream "# Counted from [lindex $reference 0] at [lindex $reference 1]"
    }
    foreach line [dict get $entry lines] {
      puts $stream $line
    }
  }
  close $stream
}
