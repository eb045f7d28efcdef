# clock tree of a layout, level by level, as tables for scripts/clock_levels.py
# usage: LEVELS_DESIGN=stage.odb [LEVELS_SPEF=final.spef] LEVELS_OUT=dir FLOW_BUILD=build/flow \
#   $PNR scripts/clock_levels.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LEVELS_DESIGN LEVELS_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL levels: $name is not set"
    exit 2
  }
}
set design_file $::env(LEVELS_DESIGN)
set spef [expr {[info exists ::env(LEVELS_SPEF)] ? $::env(LEVELS_SPEF) : ""}]
set clock [expr {[info exists ::env(LEVELS_CLOCK)] ? $::env(LEVELS_CLOCK) : "clk"}]
foreach input [concat $design_file $spef $func_sdc] {
  if {![file exists $input]} {
    puts "FAIL levels: cannot run ($input does not exist)"
    exit 2
  }
}
set out $::env(LEVELS_OUT)
file mkdir $out

# slow corner, arrivals without derates as in the clock check
read_views
read_db $design_file
read_sdc $func_sdc
unset_timing_derate
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "levels read: $design_file, $parasitics, slow corner, clock $clock"

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc arrival {iterm} {
  set pin [get_pins -quiet [$iterm getName /]]
  if {$pin eq ""} { return "" }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} { return "" }
  format %.1f $value
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# span of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach term [$net getBTerms] {
    set box [[lindex [$term getBPins] 0] getBBox]
    lappend xs [expr {[$box xMin] / $::dbu}]
    lappend ys [expr {[$box yMin] / $::dbu}]
  }
  if {![llength $xs]} { return 0.0 }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  format %.1f [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# register and macro pins on a net
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} { incr count }
  }
  return $count
}

# walk from the port
# each entry: net, buffers above it, gates above it, buffers below the last
# gate, and the tree cell that drives it
set port_net [[$block findBTerm $clock] getNet]
if {$port_net eq "NULL"} {
  puts "FAIL levels: port $clock has no net"
  exit 2
}
set sinks [open $out/sinks.csv w]
puts $sinks "pin,kind,master,buffers,gates,below_gate,x,y,arrival,driver,driver_master,net_fanout,net_span"
set cells [open $out/cells.csv w]
puts $cells "cell,master,kind,level,buffers,gates,below_gate,x,y,input_arrival,fanout,sinks,net_span,parent"
set pending [list [list $port_net 0 0 0 $clock]]
set counts [dict create]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net buffers gates below parent
  set fanout 0
  set span [net_span $net]
  set driver_master port
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_master [[[$iterm getInst] getMaster] getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr fanout
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [centre $inst] x y
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      set kind flop
    } elseif {[regexp {^ICG} $master]} {
      set kind gate
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set kind buffer
    } else {
      set kind other
    }
    dict incr counts $kind
    if {$kind in {flop macro gate other}} {
      puts $sinks [join [list [$iterm getName /] $kind $master $buffers $gates $below \
        [format %.2f $x] [format %.2f $y] [arrival $iterm] $parent $driver_master $fanout $span] ,]
    }
    if {$kind in {buffer gate}} {
      set output [output_of $inst]
      if {$output eq "NULL"} continue
      set next_net [$output getNet]
      set level [expr {$buffers + $gates + 1}]
      puts $cells [join [list [$inst getName] $master $kind $level $buffers $gates $below \
        [format %.2f $x] [format %.2f $y] [arrival $iterm] [expr {[llength [$next_net getITerms]] - 1}] \
        [sink_count $next_net] [net_span $next_net] $parent] ,]
      if {$kind eq "buffer"} {
        lappend pending [list $next_net [expr {$buffers + 1}] $gates [expr {$below + ($gates > 0)}] [$inst getName]]
      } else {
        lappend pending [list $next_net $buffers [expr {$gates + 1}] 0 [$inst getName]]
      }
    }
  }
}
close $sinks
close $cells

# macros, for the floorplan columns of the comparison
set macros [open $out/macros.csv w]
puts $macros "macro,master,x_min,y_min,x_max,y_max"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $macros [join [list [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] ,]
}
close $macros

set info [open $out/source.txt w]
puts $info "design $design_file"
puts $info "parasitics $parasitics"
puts $info "clock $clock"
close $info
dict for {kind count} $counts {
  puts "levels: $kind $count"
}
if {![dict exists $counts flop]} {
  puts "FAIL levels: no register found on $clock"
  exit 1
}
puts "levels: written to $out"
