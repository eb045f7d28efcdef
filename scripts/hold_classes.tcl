# hold cells of a layout by the endpoint they serve and the stage that added them
# usage: HOLD_DESIGN=stage.odb FLOW_BUILD=build/flow [HOLD_LIST=cells.csv] $PNR scripts/hold_classes.tcl
# The stage comes from the hold cell names in the place, cts, global_route and
# detail_route DEFs of FLOW_BUILD, and a stage without its DEF is not read.
source [file join [file dirname [info script]] .. flow settings.tcl]

if {![info exists ::env(HOLD_DESIGN)]} {
  puts "FAIL hold: HOLD_DESIGN is not set"
  exit 2
}
set design_file $::env(HOLD_DESIGN)
if {![file isfile $design_file] || [file extension $design_file] ne ".odb"} {
  puts "FAIL hold: cannot run ($design_file is not a layout database)"
  exit 2
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[catch {read_db $design_file} message]} {
  puts "FAIL hold: cannot read $design_file ($message)"
  exit 2
}
set block [ord::get_db_block]

# kinds of cell
proc is_hold_cell {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]}
}
proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}
proc is_clock_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# launch points in the fan-in of a net, through hold cells and logic
# Ports count by name, so that the scan ports can be told apart.
set scan_ports {scan_en scan_mode scan_in*}
set cone_limit 2000
proc sources {net} {
  set found [dict create]
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < $::cone_limit} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getBTerms] {
      set port [$term getName]
      set kind port
      foreach pattern $::scan_ports {
        if {[string match $pattern $port]} { set kind scan_port }
      }
      dict set found $kind 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    if {[[$driver getMaster] isBlock]} {
      dict set found macro 1
    } elseif {[is_register $driver] || [is_clock_gate $driver]} {
      dict set found register 1
    } else {
      lappend pending {*}[input_nets $driver]
    }
  }
  return [dict keys $found]
}

# capture pins behind a hold cell, through hold cells and logic
proc ends {inst} {
  set found {}
  set pending [list [output_net $inst]]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < $::cone_limit} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getBTerms] {
      lappend found [list output_port [$term getName] {}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$load getMaster] isBlock]} {
        lappend found [list macro $pin [$load getName]]
      } elseif {[is_register $load] || [is_clock_gate $load]} {
        lappend found [list [expr {[is_clock_gate $load] ? "gate" : "register"}] $pin [$load getName]]
      } else {
        lappend pending [output_net $load]
      }
    }
  }
  return $found
}

# class of a hold cell, from its capture pins and launch points
proc class_of {ends sources} {
  set pins [lmap end $ends { lindex $end 1 }]
  set kinds [lmap end $ends { lindex $end 0 }]
  if {"macro" in $kinds} { return "macro input" }
  if {"scan_port" in $sources || [llength [lsearch -all -inline -regexp $pins {^(SI|SE)$}]]} { return scan }
  if {![llength $ends]} { return "no load" }
  if {"register" in $kinds} {
    if {"port" in $sources} { return "port input" }
    return "register to register"
  }
  if {"gate" in $kinds} { return "clock gate enable" }
  return "port output"
}

# unit of a capture pin, by instance path
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} { return top }
  if {[string match g_engine* [lindex $parts 0]] && [llength $parts] > 3} { return [join [lrange $parts 0 2] .] }
  return [lindex $parts 0]
}

# hold cell names of the earlier stages
set stages {place placement cts tree global_route "global route" detail_route "detailed route"}
set stage_cells [dict create]
foreach {folder label} $stages {
  set def $build/$folder/$design.def
  if {![file exists $def]} {
    puts "hold cells: stage $label not read ($def does not exist)"
    continue
  }
  set names [dict create]
  set stream [open $def]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} { dict set names $name 1 }
  }
  close $stream
  dict set stage_cells $label $names
}
proc stage_of {name} {
  dict for {label names} $::stage_cells {
    if {[dict exists $names $name]} { return $label }
  }
  if {[dict exists $::stage_cells "detailed route"]} { return "routed round" }
  return "not known"
}

set classes {scan "port input" "macro input" "register to register" "clock gate enable" "port output" "no load"}
set stage_labels [dict keys $stage_cells]
lappend stage_labels "routed round" "not known"
set counts [dict create]
set units [dict create]
set total 0
set other_delay_cells [dict create]

# one cell,class,stage row for each hold cell, where HOLD_LIST names a file
set list_stream ""
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  if {[catch {open $::env(HOLD_LIST) w} list_stream]} {
    puts "FAIL hold: cannot write $::env(HOLD_LIST) ($list_stream)"
    exit 2
  }
  puts $list_stream "cell,class,stage"
}

foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    if {[regexp {^HB} [[$inst getMaster] getName]]} {
      dict incr other_delay_cells [expr {[string match spare_* [$inst getName]] ? "spare" : "other"}]
    }
    continue
  }
  incr total
  set cell_ends [ends $inst]
  set cell_sources [sources [lindex [input_nets $inst] 0]]
  set class [class_of $cell_ends $cell_sources]
  set stage [stage_of [$inst getName]]
  dict incr counts [list $class $stage]
  if {$list_stream ne ""} { puts $list_stream "[$inst getName],$class,$stage" }
  dict incr counts [list $class all]
  dict incr counts [list all $stage]
  set unit [expr {[llength $cell_ends] ? [unit_of [lindex $cell_ends 0 2]] : "none"}]
  dict incr units [list $class $unit]
}
if {$list_stream ne ""} { close $list_stream }
if {!$total} {
  puts "FAIL hold: no hold cell (hold<N>) in $design_file"
  exit 1
}
dict set counts [list all all] $total

proc count {key} {
  expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}
}
puts "hold cells: $total in $design_file"
puts [format "hold cells: %-22s %6s %s" class all [join [lmap stage $stage_labels { format %15s $stage }] ""]]
foreach class [concat $classes all] {
  if {$class ne "all" && ![count [list $class all]]} continue
  set row [lmap stage $stage_labels { format %15d [count [list $class $stage]] }]
  puts [format "hold cells: %-22s %6d %s" $class [count [list $class all]] [join $row ""]]
}
dict for {kind number} $other_delay_cells {
  puts [format "hold cells: delay cells not from hold repair, %s %d" $kind $number]
}
foreach key [lsort [dict keys $units]] {
  lassign $key class unit
  puts [format "hold cells: %-22s in %-34s %6d" $class $unit [dict get $units $key]]
}
