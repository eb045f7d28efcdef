source [file join [file dirname [info script]] settings.tcl]
source [file join $project flow corner_timing.tcl]

# released database
# read_stage_corners reads from $build, so it points at the release for the read
set metal_build $build
set build $::env(ECO_BASE)
read_stage_corners final 1
set build $metal_build
set reports $build/metal_eco
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing of the release
read_spef $::env(ECO_BASE)/final/$design.spef
file mkdir $reports/before
puts "release:"
report_corner_timing $reports/before
report_clock_skew -digits 1 > $reports/skew_before.rpt
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "metal eco: no net $name" }
  return $net
}

proc find_pin {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} { error "metal eco: no cell $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal eco: $instance has no pin $pin" }
  return $iterm
}

# spare gates and revision ties are dont_touch, which odb also holds against
# a pin edit, so the hold is lifted for the edit alone
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets [list $net [$iterm getNet]]
  set held {}
  foreach other $nets {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
  foreach other $held { $other setDoNotTouch 1 }
  $inst setDoNotTouch $kept
}

proc output_net {instance} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} { error "metal eco: no cell $instance" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [list $iterm [$iterm getNet]] }
  }
  error "metal eco: $instance has no output"
}

# edits
# every net that gains or loses a pin is routed again
global_route -start_incremental
set touched [dict create]
set edits [split [string trim [read_file $::env(ECO_EDITS)]] \n]
foreach line $edits {
  switch -- [lindex $line 0] {
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    connect {
      lassign $line - instance pin name
      set iterm [find_pin $instance $pin]
      set net [find_net $name]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
      reconnect $iterm $net
      dict set touched $name 1
    }
    disconnect {
      lassign $line - instance pin
      set iterm [find_pin $instance $pin]
      if {[$iterm getNet] eq "NULL"} { error "metal eco: $instance/$pin is not connected" }
      dict set touched [[$iterm getNet] getName] 1
      reconnect $iterm NULL
    }
    revision {
      lassign $line - bit low high
      lassign [output_net $low] low_pin low_net
      lassign [output_net $high] high_pin high_net
      if {$low_net eq "NULL"} { error "metal eco: revision bit $bit has no net on $low" }
      if {$high_net eq "NULL"} {
        set high_net [odb::dbNet_create $block "${high}_H"]
        reconnect $high_pin $high_net
      }
      set moved 0
      foreach iterm [$low_net getITerms] {
        if {$iterm eq $low_pin} continue
        reconnect $iterm $high_net
        incr moved
      }
      dict set touched [$low_net getName] 1
      dict set touched [$high_net getName] 1
      puts "metal eco: revision bit $bit, $moved pins move from $low to $high"
    }
    default {
      error "metal eco: cannot read edit '$line'"
    }
  }
}
puts "metal eco: [llength $edits] edits, [dict size $touched] nets touched"

# wires of the touched nets
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# other nets held
# The router moves wires of untouched nets, clock nets among them, to make way
# for the new ones. Wires of the fixed type stay where they are, so untouched
# nets take that type for the route and get their own back after it. Nets
# with a non-default rule (the clock trees) stay free, because new wires would
# otherwise come inside their wider spacing; the route report lists any of
# them that moved.
set held {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
  lappend held [list $net [$net getWireType]]
  $net setWireType FIXED
}
puts "metal eco: [llength $held] untouched nets held"

# route
# Where a reroute stops on a pin that it cannot reach, the nets that the
# message names lose their wires too and the route runs once more, as the
# kit's closing notes advise for ECOs on routed blocks.
proc route {} {
  global reports signal_layers
  set layers [split $signal_layers -]
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex $layers 0] \
    -top_routing_layer [lindex $layers 1] -verbose 1
}

proc drc_markers {path} {
  drt::check_drc -output_file $path
  if {![file exists $path]} { return 0 }
  return [llength [lsearch -all [split [read_file $path] \n] {violation type:*}]]
}

if {[catch route message]} {
  puts "metal eco: detailed route stopped, $message"
  set freed 0
  foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [llength [split $word /]] == 2} {
      set inst [$block findInst [lindex [split $word /] 0]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [lindex [split $word /] 1]]
      if {$iterm ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $net setWireType ROUTED
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] 1
    incr freed
  }
  if {!$freed} { error $message }
  route
}

# a route that cannot close around the held wires runs again with them free
set markers [drc_markers $reports/drc_held.rpt]
foreach pair $held {
  lassign $pair net type
  $net setWireType $type
}
if {$markers} {
  puts "metal eco: $markers router markers around the held nets, so they are routed again free"
  route
}
puts "metal eco: [expr {$markers ? 0 : [llength $held]}] untouched nets held through the route"
set stream [open $reports/touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream

# the change is in metal alone
set cells_after {}
foreach inst [$block getInsts] {
  lappend cells_after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[lsort $cells_before] ne [lsort $cells_after]} {
  error "metal eco: cells were added, removed, moved or resized"
}
puts "metal eco: [llength $cells_after] cells, none added, removed, moved or resized"

# checks
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antennas: $antennas violations"
puts "drc: [drc_markers $reports/drc.rpt] router markers"

# the database and DEF go out before extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells $filler_cells $build/final/$design.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
report_corner_timing $reports
report_clock_skew -digits 1 > $reports/skew_after.rpt
foreach when {before after} {
  puts "skew $when:"
  puts [string trim [read_file $reports/skew_$when.rpt]]
}

# patched nets
proc worst_slack {corner side net} {
  if {[catch {get_nets $net} nets] || ![llength $nets]} { return untimed }
  set paths [find_timing_paths -corner $corner -path_delay $side -through $nets -group_path_count 1]
  if {![llength $paths]} { return untimed }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set stream [open $reports/patched_nets.rpt w]
puts $stream [format "%-48s %10s %12s %12s" net length_um setup_ss_ps hold_ff_ps]
foreach name [lsort [dict keys $touched]] {
  set net [find_net $name]
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[odb::dbWire_getLength [$net getWire]] / double($dbu)}]
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    puts $stream [format "%-48s %10.2f %12s %12s" $name $length open open]
    continue
  }
  puts $stream [format "%-48s %10.2f %12s %12s" $name $length [worst_slack ss max $name] [worst_slack ff min $name]]
}
close $stream
puts [read_file $reports/patched_nets.rpt]
