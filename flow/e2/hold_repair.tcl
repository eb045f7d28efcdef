# hold repair by endpoint class
# Each class of endpoint is padded to a margin of its own above the floor,
# the loss that routing took from that class (hold_class_margins); the other
# classes are held out of each pass by hold false paths, taken back after it.

proc launch_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} { set driver [$member getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} { return $driver }
    if {![regexp {^(HB|BUF)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc hold_endpoint_classes {} {
  set block [ord::get_db_block]

  # register and macro inputs that an input port reaches through logic
  set reached [dict create]
  set pending {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getIoType] ne "INPUT" || $name in {clk lite_clk} || [string match scan_* $name]} continue
    if {[$term getNet] ne "NULL"} { lappend pending [$term getNet] }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
        dict set reached [$iterm getName /] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }

  set classes [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          dict lappend classes "macro input" [$iterm getName /]
        }
      }
      continue
    }
    if {[regexp {^ICG} $cell]} {
      dict lappend classes "clock gate enable" "[$inst getName]/ENA"
      continue
    }
    if {![regexp {^(SDF|DFF|DHL|DLL)} $cell]} continue
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      if {[regexp {^(DHL|DLL)} $cell]} {
        dict lappend classes "scan between leaves" [$data getName /]
      } elseif {[dict exists $reached [$data getName /]]} {
        dict lappend classes "port input" [$data getName /]
      } else {
        dict lappend classes "register to register" [$data getName /]
      }
    }
    set scan [$inst findITerm SI]
    if {$scan ne "NULL" && [$scan getNet] ne "NULL"} {
      set launch [launch_flop $scan]
      set leaf [[$inst findITerm CLK] getNet]
      if {$launch ne "" && [[$launch findITerm CLK] getNet] eq $leaf} {
        dict lappend classes "scan within leaf" [$scan getName /]
      } else {
        dict lappend classes "scan between leaves" [$scan getName /]
      }
    }
  }
  return $classes
}

proc repair_hold {margin args} {
  global hold_cells hold_class_margins
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[regexp {^(load_slew|max_cap|max_length|wire|fanout|split|rebuffer)[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }

  # passes from the largest margin down
  set classes [hold_endpoint_classes]
  set outputs {}
  foreach term [$block getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} { lappend outputs [get_ports [$term getName]] }
  }
  set margins [dict create]
  foreach class [concat [dict keys $classes] {{port output}}] {
    dict set margins $class [expr {[dict exists $hold_class_margins $class] ? [dict get $hold_class_margins $class] : $margin}]
  }
  unset_dont_use $hold_cells
  foreach {class class_margin} [lsort -stride 2 -index 1 -real -decreasing $margins] {
    set others {}
    dict for {other pins} $classes {
      if {$other ne $class} { lappend others {*}$pins }
    }
    set others [get_pins $others]
    if {$class ne "port output"} { lappend others {*}$outputs }
    set count [expr {$class eq "port output" ? [llength $outputs] : [llength [dict get $classes $class]]}]
    puts [format "hold repair: %s, %d endpoints, margin %.1f ps" $class $count $class_margin]
    set_false_path -hold -to $others
    repair_timing -hold -hold_margin $class_margin {*}$args
    unset_path_exceptions -hold -to $others
  }
  set_dont_use $hold_cells
  foreach inst $held { $inst setDoNotTouch 0 }

  set held {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  with_scan_ports_free { repair_design }
  foreach inst $held { $inst setDoNotTouch 0 }
  buffer_ports_on_logic
}

# input ports that meet a hold cell
# Hold repair puts its delay cells on port nets, and a port must meet a
# buffer, so each such port gets one here rather than in the routed round.
proc buffer_ports_on_logic {} {
  global port_buffer
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set buffered 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} continue
    if {[$term getName] in {clk lite_clk}} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) / double($dbu)}]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
    incr buffered
  }
  set port_buffers [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] port_buffer*]
  if {[llength $port_buffers]} { set_dont_touch $port_buffers }
  puts "hold repair: $buffered ports that met a hold cell buffered"
}

# FF hold slack of every endpoint near the margins, by class, as the repair
# sees it, for the loss from here to the routed parasitics
proc write_hold_endpoints {file} {
  set names [dict create]
  dict for {class pins} [hold_endpoint_classes] {
    foreach pin [get_pins $pins] { dict set names [get_full_name $pin] $class }
  }
  set stream [open $file w]
  puts $stream "endpoint,class,startpoint,slack_ps"
  foreach path [find_timing_paths -corner ff -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 45] {
    set end [get_full_name [get_property $path endpoint]]
    set class [expr {[dict exists $names $end] ? [dict get $names $end] : "port output"}]
    puts $stream [format "%s,%s,%s,%.2f" $end $class [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  close $stream
}
