set block [ord::get_db_block]
set db [ord::get_db]

if {![info exists ::scan_chain_file]} {
  set ::scan_chain_file build/flow/place/scan_chains.txt
}
if {![info exists ::scan_chain_count]} {
  set ::scan_chain_count 16
}
if {![info exists ::scan_lite_chain]} {
  set ::scan_lite_chain 15
}
if {![info exists ::scan_reset_ports]} {
  set ::scan_reset_ports {rst_n lite_rst_n}
}
if {![info exists ::scan_port_buffer]} {
  set ::scan_port_buffer BUFx2_ASAP7_75t_L
}
if {![info exists ::scan_enable_buffer]} {
  set ::scan_enable_buffer BUFx4_ASAP7_75t_L
}
if {![info exists ::scan_enable_fanout]} {
  set ::scan_enable_fanout 20
}
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc scan_is_repeater {master} {
  return [regexp {^(INV|BUF|HB)[a-z0-9]*_ASAP7} [$master getName]]
}

proc scan_first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port behind a net, through repeaters and clock gates
proc scan_source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[scan_is_repeater $master]} {
      set input [scan_first_input $inst]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of a band height, taken in turn from alternate ends
proc scan_serpentine {points band direction} {
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr {[lindex $point 2] / $band}] $point
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set count 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {$count % 2 == 1} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    incr count
  }
  return $order
}

proc scan_length {points} {
  set length 0
  foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
    incr length [expr {abs([lindex $second 1] - [lindex $first 1]) + abs([lindex $second 2] - [lindex $first 2])}]
  }
  return $length
}

# one chain's order: up the west half, back down the east half, so that it
# starts and ends at the south edge near the scan ports
# Each half takes the band height that gives the shortest path. Fixed narrow
# bands cost twice the wire in strips that run beside the macros, where the
# flops are sparse and a strip is wide.
proc scan_order {block flops} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[scan_centre $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach side [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set best ""
    foreach band {1.0 1.5 2.0 3.0 4.0 6.0 8.0 12.0} {
      set candidate [scan_serpentine $side [$block micronsToDbu $band] $direction]
      set length [scan_length $candidate]
      if {$best eq "" || $length < $best} {
        set best $length
        set chosen $candidate
      }
    }
    foreach point $chosen {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_source_port [[$inst findITerm CLK] getNet]]
  if {$clock ne "clk" && $clock ne "lite_clk"} {
    error "scan: [$inst getName] is clocked from '$clock', not from clk or lite_clk"
  }
  dict lappend domains $clock $inst
}
set core_flops [expr {[dict exists $domains clk] ? [dict get $domains clk] : {}}]
set lite_flops [expr {[dict exists $domains lite_clk] ? [dict get $domains lite_clk] : {}}]
if {[llength $lite_flops] == 0 || [llength $core_flops] == 0} {
  error "scan: found [llength $core_flops] clk and [llength $lite_flops] lite_clk scan flops"
}

# core chains in strips of nearly equal count, west to east
set core_chains {}
for {set k 0} {$k < $::scan_chain_count} {incr k} {
  if {$k != $::scan_lite_chain} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set x $k
    if {$bterm ne "NULL" && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
      set x [lindex [$bterm getFirstPinLocation] 1]
    }
    lappend core_chains [list $k $x]
  }
}
set core_chains [lsort -integer -index 1 $core_chains]
set strips [llength $core_chains]

set points {}
foreach inst $core_flops {
  lappend points [list $inst {*}[scan_centre $inst]]
}
set points [lsort -integer -index 1 $points]
set chains [dict create]
set start 0
for {set strip 0} {$strip < $strips} {incr strip} {
  set size [expr {[llength $points] / $strips + ($strip < [llength $points] % $strips ? 1 : 0)}]
  set members {}
  foreach point [lrange $points $start [expr {$start + $size - 1}]] {
    lappend members [lindex $point 0]
  }
  incr start $size
  dict set chains [lindex $core_chains $strip 0] [scan_order $block $members]
}
dict set chains $::scan_lite_chain [scan_order $block $lite_flops]

# no chain may end on a synchronizer's first stage
set first_stages {}
foreach port $::scan_reset_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages $inst
      }
    }
  }
}
dict for {k order} $chains {
  if {[llength $order] > 1 && [lsearch -exact $first_stages [lindex $order end]] >= 0} {
    dict set chains $k [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }
}

# repeaters and ties left without loads by the rewiring
proc scan_sweep {inst} {
  while {$inst ne "" && [regexp {^(INV|BUF|HB|TIE)[a-zA-Z0-9]*_ASAP7} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          return
        }
      }
    }
    set next ""
    set input [scan_first_input $inst]
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set driver [scan_driver [$input getNet]]
      if {$driver ne "" && [$driver getTypeName] eq "dbITerm"} {
        set next [$driver getInst]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    set inst $next
  }
}

# stitch
set port_buffer [$db findMaster $::scan_port_buffer]
set report {}
for {set k 0} {$k < $::scan_chain_count} {incr k} {
  set order [dict get $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: the design has no scan_in\[$k\] or scan_out\[$k\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  set length 0
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    $si connect $net
    if {$old_net ne "NULL"} {
      set driver [scan_driver $old_net]
      if {$driver ne "" && [$driver getTypeName] eq "dbITerm" && [$driver getInst] ne $inst} {
        scan_sweep [$driver getInst]
      }
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$previous ne ""} {
      lassign [scan_centre $previous] x0 y0
      lassign [scan_centre $inst] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }

  set out_net [$scan_out getNet]
  if {$out_net ne "NULL" && [llength [$out_net getBTerms]] > 1} {
    $scan_out disconnect
    set out_net NULL
  }
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
    $scan_out connect $out_net
  }
  set old_driver [scan_driver $out_net]
  if {$old_driver ne "" && [$old_driver getTypeName] eq "dbITerm"} {
    $old_driver disconnect
    scan_sweep [$old_driver getInst]
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$k"]
  lassign [scan_centre $previous] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  set clock [expr {$k == $::scan_lite_chain ? "lite_clk" : "clk"}]
  lappend report [list $k $clock [llength $order] [$block dbuToMicrons $length]]
}

# scan enable tree by location
set enable_buffer [$db findMaster $::scan_enable_buffer]
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[scan_centre [$iterm getInst]]]
  }
}
set level 0
set buffers 0
while {[llength $loads] > $::scan_enable_fanout} {
  set groups [expr {([llength $loads] + $::scan_enable_fanout - 1) / $::scan_enable_fanout}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
  set loads [lsort -integer -index 1 $loads]
  set next {}
  for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $loads $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $::scan_enable_fanout} {
      set group [lrange $column $first [expr {$first + $::scan_enable_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer [odb::dbInst_create $block $enable_buffer "scan_en_buffer_${level}_$buffers"]
      set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      set input [$buffer findITerm A]
      $input connect $enable_net
      lappend next [list $input $x $y]
      incr buffers
    }
  }
  set loads $next
  incr level
}

# chain file for the shift test
file mkdir [file dirname $::scan_chain_file]
set out [open $::scan_chain_file w]
puts $out "# chain scan_in scan_out clock length inversions"
puts $out "# every flop inverts (SDFH has QN only) and the output buffer does not"
for {set k 0} {$k < $::scan_chain_count} {incr k} {
  set order [dict get $chains $k]
  set clock [expr {$k == $::scan_lite_chain ? "lite_clk" : "clk"}]
  puts $out "chain $k scan_in\[$k\] scan_out\[$k\] $clock [llength $order] [llength $order]"
}
for {set k 0} {$k < $::scan_chain_count} {incr k} {
  set position 0
  set order [dict get $chains $k]
  foreach inst $order {
    puts $out "flop $k $position [$inst getName] [[$inst getMaster] getName]"
    incr position
  }
}
close $out

foreach entry $report {
  lassign $entry k clock count length
  puts [format "scan: chain %2d %-8s %5d flops %9.1f um" $k $clock $count $length]
}

# scan enable tree as it stands
set pending [list [list $enable_net 0]]
set tree_buffers 0
set tree_depth 0
set tree_pins 0
set widest 0
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net depth
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[scan_is_repeater [$inst getMaster]]} {
      incr tree_buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr tree_pins
    }
  }
  set widest [expr {max($widest, $fanout)}]
  set tree_depth [expr {max($tree_depth, $depth)}]
}
puts "scan: scan_en reaches $tree_pins pins through $tree_buffers buffers in $tree_depth levels\
  ($buffers added here), largest fanout $widest"
puts "scan: chain order written to $::scan_chain_file"
