# hold buffers of a layout by what they protect
# usage: HOLD_DESIGN=stage.odb FLOW_BUILD=build/flow $PNR scripts/hold_classes.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(HOLD_DESIGN)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return [$iterm getNet] }
  }
  return NULL
}

# the first cell ahead of a chain of hold buffers
proc chain_source {inst} {
  set net [input_net $inst]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return none }
    if {![is_hold_buffer $driver]} {
      set master [[$driver getMaster] getName]
      if {[string match port_buffer* [$driver getName]]} {
        set port_net [input_net $driver]
        if {$port_net ne "NULL" && [llength [$port_net getBTerms]]} {
          return [list port [[lindex [$port_net getBTerms] 0] getName]]
        }
        return [list port unknown]
      }
      if {[regexp {^(SDF|DFF)} $master]} { return flop }
      if {[[$driver getMaster] isBlock]} { return memory }
      return logic
    }
    set net [input_net $driver]
  }
  return none
}

# the load pins at the end of a chain of hold buffers
proc chain_ends {inst} {
  set ends {}
  set pending [list [output_net $inst]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend pending [output_net $load]
      } else {
        lappend ends [list [[$load getMaster] getName] [[$iterm getMTerm] getName] [[$load getMaster] isBlock] [$load getName]]
      }
    }
  }
  return $ends
}

# unit of a protected pin, by instance path
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} { return top }
  if {[string match g_engine* [lindex $parts 0]] && [llength $parts] > 3} { return [join [lrange $parts 0 2] .] }
  return [lindex $parts 0]
}

set classes [dict create]
set interfaces [dict create]
set units [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  lassign [chain_source $inst] source port
  set ends [chain_ends $inst]
  set class logic
  if {$source eq "port"} {
    set class "port input"
    regexp {^([a-z]+_[a-z]+)} $port -> interface
    dict incr interfaces $interface
  } elseif {[llength [lsearch -all -index 2 $ends 1]]} {
    set class memory
  } elseif {$source eq "flop" && [llength $ends] && [llength [lsearch -all -index 1 $ends SI]] == [llength $ends]} {
    set class "scan shift"
  } elseif {$source eq "flop"} {
    set class "flop to flop"
  }
  dict incr classes $class
  if {[llength $ends]} {
    dict incr units [list $class [unit_of [lindex $ends 0 3]]]
  } else {
    dict incr units [list $class none]
  }
}
puts "hold buffers: $total in [file tail $::env(HOLD_DESIGN)]"
foreach class {"scan shift" "port input" "flop to flop" logic memory} {
  puts [format "hold buffers: %-12s %6d" $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]]
}
dict for {interface count} $interfaces {
  puts [format "hold buffers: port input on %-10s %6d" $interface $count]
}
foreach key [lsort [dict keys $units]] {
  lassign $key class unit
  puts [format "hold buffers: %-12s in %-34s %6d" $class $unit [dict get $units $key]]
}
