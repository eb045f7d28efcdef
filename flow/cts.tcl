source [file join [file dirname [info script]] settings.tcl]
source [file join $project flow corner_timing.tcl]

read_stage_corners place
set reports $build/cts
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

unset_dont_use [concat $clock_buffers $clock_root_buffer $clock_delay_buffer]
estimate_parasitics -placement

# port buffers
# every port that switches must meet a buffer, not logic, and the placed
# netlist left some ports on gates and flops; the clock ports get the tree
set core [$block getCoreArea]
set buffered 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in {clk lite_clk}} continue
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
detailed_placement
puts "cts: $buffered ports buffered"

# memory clock gates off the tree
# each memory clock pin has a gate of its own, which the tree builder would
# clock with the registers. The gates are taken off the tree and moved beside
# their pins, and hung on the register tree once it is built.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set gate ""
    foreach member [[$iterm getNet] getITerms] {
      if {[$member isOutputSignal]} { set gate [$member getInst] }
    }
    if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    set box [$iterm getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + $side * round(1.5 * $dbu)}]
    if {$side < 0} { set x [expr {$x - [[$gate getMaster] getWidth]}] }
    $gate setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
    [$gate findITerm CLK] disconnect
    dict set memory_gates [$gate getName] [list [$inst getName] $pin]
  }
}
detailed_placement
puts "cts: [dict size $memory_gates] memory clock gates taken off the tree"

# register clock pins of a clock, through gates and buffers
proc register_clock_pins {port} {
  set block [ord::get_db_block]
  set pins {}
  set nets [list [$block findNet $port]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend pins $iterm
      } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $pins
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]
}

# trunk
# clk enters at the south edge, west of the bank column, and its registers
# centre on the engine's logic between its memories and the bank column,
# where the fetch loop and the operand registers sit. The tree builder's top
# levels run north from the pin to there on M5 as the trunk, and its lower
# levels reach the ingress strip to the west and the egress stage to the east.
# A hand-placed trunk of two BUFx16f buffers from the pin to the register
# centre added 50 ps of insertion, so the top levels are left to the builder.
lassign [centre_of [register_clock_pins clk]] centre_x centre_y
puts [format "cts: clk registers centred at %.1f %.1f um" $centre_x $centre_y]

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster
report_cts -out_file $reports/cts.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean register arrival of a clock at the slow corner
proc mean_arrival {port} {
  set total 0.0
  set count 0
  foreach iterm [register_clock_pins $port] {
    set total [expr {$total + [get_property [get_pins [$iterm getName /]] arrival_max_rise]}]
    incr count
  }
  expr {$total / max($count, 1)}
}

# memories back on the register tree
# each memory clock pin is driven from a clk tree net near it so that it
# switches about memory_clock_lead ahead of the mean register. Every macro
# input needs 50 ps of hold, and the address and write paths can give that
# much setup.
set clock_mean [mean_arrival clk]
set target [expr {$clock_mean - $memory_clock_lead}]
set candidates {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend nets [$output getNet]
    # each load pin of the net, with its own arrival and place
    set points {}
    foreach member [[$output getNet] getITerms] {
      if {[$member isOutputSignal]} continue
      set box [[$member getInst] getBBox]
      lappend points [list [$box xMin] [$box yMin] [get_property [get_pins [$member getName /]] arrival_max_rise]]
    }
    lappend candidates [list [$output getNet] $points]
  }
}
puts [format "cts: clk mean register arrival %.1f ps, memory target %.1f ps, %d tree nets" \
  $clock_mean $target [llength $candidates]]

# each gate sits beside its memory's clock pin, so only its clock input
# loads the tree net, whose wire to it costs about RC/2 of its length. The
# gate is tried on the nets that promise the target and kept on the one whose
# measured arrival at the memory pin comes nearest.
dict for {name memory} $memory_gates {
  set gate [$block findInst $name]
  set input [$gate findITerm CLK]
  set iterm [[$block findInst [lindex $memory 0]] findITerm [lindex $memory 1]]
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set scored {}
  foreach candidate $candidates {
    lassign $candidate net points
    set best ""
    foreach point $points {
      lassign $point x y arrival
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$distance > $memory_gate_reach} continue
      set guess [expr {$arrival + $memory_gate_delay + $memory_wire_delay * $distance * $distance}]
      if {$best eq "" || abs($guess - $target) < abs([lindex $best 1] - $target)} { set best [list $net $guess] }
    }
    if {$best ne ""} { lappend scored $best }
  }
  if {![llength $scored]} { error "cts: no clk tree net within $memory_gate_reach um of $name" }

  # the guesses miss by a bias of their own, which each pass of trials learns
  set best ""
  set bias 0.0
  set tried {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set ranked [lsort -real -index 0 [lmap entry $scored {
      list [expr {abs([lindex $entry 1] + $bias - $target)}] {*}$entry
    }]]
    set errors {}
    set count 0
    foreach entry $ranked {
      lassign $entry - net guess
      if {[dict exists $tried [$net getName]]} continue
      if {[incr count] > $memory_clock_trials} break
      dict set tried [$net getName] 1
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $net
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
      lappend errors [expr {$arrival - $guess}]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} { set best [list $net $arrival] }
    }
    if {abs([lindex $best 1] - $target) < 8.0 || ![llength $errors]} break
    set bias [lindex [lsort -real $errors] [expr {[llength $errors] / 2}]]
  }
  lassign $best net arrival
  $input disconnect
  $input connect $net
  puts [format "cts: %s/%s on %s through %s, clock at %.1f ps, %.1f ps ahead of the mean register" \
    {*}$memory [$net getName] $name $arrival [expr {$clock_mean - $arrival}]]
}
detailed_placement
estimate_parasitics -placement
set clock_mean [mean_arrival clk]
dict for {name memory} $memory_gates {
  set arrival [get_property [get_pins [join $memory /]] arrival_max_rise]
  puts [format "cts: %s/%s clock at %.1f ps after legalizing, %.1f ps ahead of the mean register at %.1f ps" \
    {*}$memory $arrival [expr {$clock_mean - $arrival}] $clock_mean]
}

# lite_clk balanced to clk
# the two domains exchange data every cycle, so the smaller tree is delayed at
# its root until both reach their registers together
set lite_mean [mean_arrival lite_clk]
set added 0
set pin_box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
set lite_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
while {$clock_mean - $lite_mean > 8.0 && $added < 24} {
  insert_buffer -buffer_cell $clock_delay_buffer -net lite_clk \
    -location [list $lite_x [expr {$core_bottom + 2.0 + $added * 0.27}]] \
    -buffer_name lite_clk_delay -net_name lite_clk_delay
  incr added
  estimate_parasitics -placement
  set lite_mean [mean_arrival lite_clk]
}
puts [format "cts: lite_clk mean %.1f ps against clk %.1f ps after %d delay buffers" $lite_mean $clock_mean $added]

# clocks without a tree
# the tree builder can leave a clock of a few registers with none, and a port
# that drives registers with no buffer between fails the clock check
foreach port [lmap term [$block getBTerms] { $term getName }] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr registers }
  }
  if {$registers > 1} {
    insert_buffer -buffer_cell $clock_delay_buffer -net [$net getName] \
      -buffer_name ${port}_tree -net_name ${port}_tree
    puts "cts: $port reached $registers registers with no tree, now buffered"
  }
}
detailed_placement
check_placement -verbose

# scan chains by leaf net
source $project/flow/scan_restitch.tcl
scan_restitch $scan_chain_count $scan_lite_chain $build/place/scan_chains.txt $build/cts/scan_chains.txt \
  [restitch_first_stages $scan_reset_ports]
detailed_placement

# timing repair on the built tree
# the port budgets count from the mean register arrival, so the constraints
# are read again now that the tree exists
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
keep_reference_registers
estimate_parasitics -placement
report_corner_timing $reports
report_memory_hold $reports/memory_hold_tree.rpt
with_scan_ports_free { repair_design }
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_hold $hold_margin -max_utilization $repair_utilization -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_corner_timing $reports
report_memory_hold $reports/memory_hold.rpt
report_clock_skew -digits 1
report_clock_latency -digits 1
write_stage cts
write_sdc $build/cts/$design.sdc
