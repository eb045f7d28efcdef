# clock figures of a stage on a fresh global route: skew and insertion at SS
# without derates (as the clock check counts them), mean arrivals, hold cells,
# clock cells, and report_power's groups at TT with the default activity
# usage: TREE_DESIGN=stage.odb TREE_CORNER=ss|tt FLOW_SETTINGS=settings.tcl FLOW_BUILD=dir \
#   $PNR scripts/tree_figures.tcl
foreach name {TREE_DESIGN TREE_CORNER FLOW_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL tree: $name is not set"
    exit 2
  }
}
source $::env(FLOW_SETTINGS)
set corner $::env(TREE_CORNER)
if {$corner ni {ss tt}} {
  puts "FAIL tree: corner $corner is neither ss nor tt"
  exit 2
}
if {![file isfile $::env(TREE_DESIGN)]} {
  puts "FAIL tree: cannot run ($::env(TREE_DESIGN) does not exist)"
  exit 2
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [expr {$corner eq "tt" ? $typical_libs : $slow_libs}] {
  if {![file exists $lib]} { set lib [lindex [glob -nocomplain [regsub {_nldm_[0-9]+} $lib {_nldm_*}]] 0] }
  read_liberty $lib
}
read_db $::env(TREE_DESIGN)
set ::clock_tree_built 1
read_sdc $func_sdc
unset_timing_derate
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $global_route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# register arrivals
set arrivals [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set pin [get_pins -quiet [$iterm getName /]]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_property $clock full_name] \
      [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
foreach clock {clk lite_clk} {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL tree: no register on $clock"
    exit 1
  }
  set early [lsort -real -index 0 [dict get $arrivals $clock]]
  set late [lsort -real -index 1 [dict get $arrivals $clock]]
  set total 0.0
  foreach entry $late { set total [expr {$total + [lindex $entry 1]}] }
  puts [format "tree %s %s: skew %.1f ps, insertion %.1f ps, mean %.1f ps, %d registers" $corner $clock \
    [expr {[lindex $late end 1] - [lindex $early 0 0]}] [lindex $late end 1] [expr {$total / [llength $late]}] \
    [llength $late]]
}

# cells by kind
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    dict incr counts "hold cells"
  } elseif {[regexp {^ICG} $master]} {
    dict incr counts "clock gates"
  } elseif {[regexp {^(clkbuf|clkload|clkinv|cts_|lite_clk_delay)} $name]} {
    dict incr counts "clock buffers"
  }
}
dict for {kind count} $counts { puts "tree $corner cells: $kind $count" }
if {$corner eq "tt"} { report_power }
