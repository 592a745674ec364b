# Layout dump for the top's diagnosis

# Write the instances and nets of one stage's database as tab-separated
# tables for scripts/diagnose_top.py. DUMP_DB names the database and
# DUMP_DIR the folder; DUMP_GUIDES set to 1 adds each net's global-route
# guide length by layer.
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $::env(DUMP_DIR)

# Instances with master, kind and place
set out [open $::env(DUMP_DIR)/insts.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] [$master getName] [$master getType] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]] "\t"]
}
close $out

# Nets with driver, loads and guide length by layer
set guides [expr {[info exists ::env(DUMP_GUIDES)] && $::env(DUMP_GUIDES) eq "1"}]
set out [open $::env(DUMP_DIR)/nets.tsv w]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port:[$bterm getName]"
    } else {
      lappend loads "port:[$bterm getName]"
    }
  }
  set layers {}
  if {$guides} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy]) / double($units)}]
      set layer [[$guide getLayer] getName]
      if {[dict exists $lengths $layer]} {
        set length [expr {[dict get $lengths $layer] + $length}]
      }
      dict set lengths $layer $length
    }
    dict for {layer length} $lengths {
      lappend layers "$layer=[format %.2f $length]"
    }
  }
  puts $out [join [list [$net getName] $type $driver [join $loads ,] [join $layers ,]] "\t"]
}
close $out
puts "dump_layout: [llength [$block getInsts]] instances, [llength [$block getNets]] nets in $::env(DUMP_DIR)"
