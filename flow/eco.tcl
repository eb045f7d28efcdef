source [file join [file dirname [info script]] settings.tcl]
source [file join $project flow corner_timing.tcl]

read_stage_corners final 1
set reports $build/eco
file mkdir $reports
set eco_rounds 3
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics
# the sign-off run's own files where they exist, else a fresh extraction
set signoff_parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "$project/build/signoff/backend/parasitics"}]
set read 0
# only files extracted from this very layout count
set layout_time [file mtime $build/final/$design.odb]
foreach spef [glob -nocomplain $signoff_parasitics/*.spef] {
  if {[file mtime $spef] < $layout_time} continue
  set name [string tolower [file rootname [file tail $spef]]]
  foreach {corner pattern} {ss {ss|slow|wc} ff {ff|fast|bc}} {
    if {[regexp $pattern $name]} {
      read_spef -corner $corner $spef
      incr read
      puts "eco: $spef for $corner"
    }
  }
}
if {!$read} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $reports/$design.spef
  read_spef $reports/$design.spef
}
report_corner_timing $reports

# cells and pins before a round
# a net is rerouted when its pins change or one of its cells moves
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend members [list [$iterm getName /] [[$inst getMaster] getName] $x $y]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# pins over their slew limit, and the worst hold slack of both corners
proc slew_pins {reports} {
  with_scan_ports_free { report_check_types -max_slew -violators > $reports/slew.rpt }
  set pins {}
  foreach line [split [read_file $reports/slew.rpt] \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}
proc worst_hold {} {
  set worst 1e9
  foreach corner {ss ff} {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# a slow edge on a routed net is cured first by a stronger driver, which
# needs no new wire; a buffer's new net is only estimated and can come out
# long again once routed around the memories
proc stronger_drivers {pins} {
  set block [ord::get_db_block]
  set changed 0
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver ""
    foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isDoNotTouch]} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
    set strong BUFx12f_ASAP7_75t_[expr {$flavour eq "R" ? "L" : $flavour}]
    if {$master eq $strong} continue
    replace_cell [get_cells [$driver getName]] $strong
    incr changed
  }
  return $changed
}

# input ports that reach logic
# the tree stage buffers every port that meets logic, but a port that met
# only a repair buffer then can meet logic again after later repairs
proc unbuffered_ports {} {
  set block [ord::get_db_block]
  set ports {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} continue
    if {[$term getName] in {clk lite_clk}} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $term
        break
      }
    }
  }
  return $ports
}

remove_fillers
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set slow [slew_pins $reports]
  set hold [worst_hold]
  set setup 1e9
  foreach path [find_timing_paths -corner ss -path_delay max -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  set ports [unbuffered_ports]
  puts [format "eco: round %d, %d pins over their slew limit, setup %.1f ps, hold %.1f ps, %d ports on logic" \
    $round [llength $slow] $setup $hold [llength $ports]]
  if {![llength $slow] && $setup >= 0 && $hold >= $hold_floor && ![llength $ports]} break

  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # port buffers beside their pins
  foreach term $ports {
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) / double($dbu)}]
    insert_buffer -buffer_cell $port_buffer -net [[$term getNet] getName] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
    puts "eco: port [$term getName] buffered"
  }
  set port_buffers [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] port_buffer*]
  if {[llength $port_buffers]} { set_dont_touch $port_buffers }

  # repair
  # new buffers only where no driver could be made stronger, since their own
  # nets can come out long again
  set stronger [with_scan_ports_free { stronger_drivers $slow }]
  puts "eco: $stronger drivers made stronger"
  if {!$stronger} {
    with_scan_ports_free { repair_design -slew_margin 10 -cap_margin 10 }
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
  }
  # hold repair pads ends that already meet it, so it runs only below the floor
  if {[worst_hold] < $hold_floor} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin [expr {$hold_floor + 5}] -max_utilization $repair_utilization
    set_dont_use $hold_cells
  }

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  # wires of the touched nets
  set after [net_pins]
  set touched 0
  dict for {name members} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $touched nets to route again"

  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  puts "wiring: [check_wiring] faults"

  extract_parasitics -ext_model_file $extraction_rules
  write_spef $reports/$design.spef
  read_spef $reports/$design.spef
}
report_corner_timing $reports

write_stage eco
