# Chains follow the clock tree: after the tree is built, each chain takes its
# flops leaf net by leaf net, so that most shift hops join flops of one leaf
# buffer and need no hold delay. A chain keeps its flops, ports and ends.

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the next chain element on a net, through the buffers and inverter pairs
# that repair may have put between a flop and the next scan input
proc restitch_next {net k} {
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$inversions % 2} { error "scan restitch: an odd number of inverters feeds [$inst getName]/SI" }
        return [list flop $inst]
      } elseif {[$inst getName] eq "scan_out_buffer_$k"} {
        return [list end $inst]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  return ""
}

# the flops of chain k in shift order, from its scan_in port
proc restitch_walk {block k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    lassign [restitch_next $net $k] kind inst
    switch -- $kind {
      flop { lappend flops $inst; set net [[$inst findITerm QN] getNet] }
      end { return $flops }
      default { error "scan restitch: chain $k breaks after [llength $flops] flops at net [$net getName]" }
    }
  }
  error "scan restitch: chain $k does not end"
}

# repair buffers that the rewiring left without loads
proc restitch_sweep {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      $output disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  return $removed
}

# leaf groups in the order of their mean position in the chain, and within a
# group the nearest flop next
proc restitch_order {flops} {
  set groups [dict create]
  set position 0
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set ranked {}
  dict for {leaf members} $groups {
    set total 0
    foreach member $members { incr total [lindex $member 0] }
    lappend ranked [list [expr {double($total) / [llength $members]}] [lmap member $members { lindex $member 1 }]]
  }
  set order {}
  set here [restitch_centre [lindex $flops 0]]
  foreach group [lsort -real -index 0 $ranked] {
    set left [lindex $group 1]
    while {[llength $left]} {
      set best -1
      set best_distance 0
      set index 0
      foreach inst $left {
        lassign [restitch_centre $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set here [restitch_centre $inst]
    }
  }
  return $order
}

proc restitch_length {block flops} {
  set length 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    lassign [restitch_centre $first] x0 y0
    lassign [restitch_centre $second] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  $block dbuToMicrons $length
}

proc restitch_leaf_hops {flops} {
  set hops 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} { incr hops }
  }
  return $hops
}

proc restitch_centroid {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [restitch_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# leaves of one strip: up the west half and down the east half, in bands
# across the strip, each leaf's flops nearest first
proc restitch_strip {leaves band} {
  set leaves [lsort -real -index 1 $leaves]
  set half [expr {[llength $leaves] / 2}]
  set order {}
  foreach side [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] direction {up down} {
    set rows [dict create]
    foreach leaf $side {
      dict lappend rows [expr {int([lindex $leaf 2] / $band)}] $leaf
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set count 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$count % 2} { set row [lreverse $row] }
      lappend order {*}$row
      incr count
    }
  }
  set flops {}
  set here ""
  foreach leaf $order {
    set left [lindex $leaf 3]
    if {$here eq ""} { set here [restitch_centre [lindex $left 0]] }
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $left {
        lassign [restitch_centre $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend flops $inst
      set here [restitch_centre $inst]
    }
  }
  return $flops
}

proc scan_restitch {chain_count lite_chain source_file chain_file first_stages} {
  set block [ord::get_db_block]
  set old [dict create]
  set heads [dict create]
  set core {}
  set chain_x {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set flops [restitch_walk $block $k]
    dict set old $k $flops
    dict set heads $k [[[lindex $flops 0] findITerm SI] getNet]
    if {$k != $lite_chain} {
      lappend core {*}$flops
      set pin [[$block findBTerm "scan_in\[$k\]"] getFirstPinLocation]
      lappend chain_x [list $k [lindex $pin 0]]
    }
  }

  # core leaves in strips west to east, of equal flop count
  # a leaf at the border of two strips is split between them by x
  set groups [dict create]
  foreach inst $core {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaves {}
  dict for {leaf flops} $groups {
    set points [lmap inst $flops { list $inst {*}[restitch_centre $inst] }]
    lappend leaves [list $leaf [lindex [restitch_centroid $flops] 0] [lmap point [lsort -integer -index 1 $points] { lindex $point 0 }]]
  }
  set flat {}
  foreach leaf [lsort -real -index 1 $leaves] {
    foreach inst [lindex $leaf 2] { lappend flat [list [lindex $leaf 0] $inst] }
  }
  set chain_x [lsort -integer -index 1 $chain_x]
  set strips [llength $chain_x]
  set new [dict create]
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set size [expr {[llength $flat] / $strips + ($strip < [llength $flat] % $strips ? 1 : 0)}]
    set parts [dict create]
    foreach entry [lrange $flat $start [expr {$start + $size - 1}]] {
      dict lappend parts [lindex $entry 0] [lindex $entry 1]
    }
    incr start $size
    set members {}
    dict for {leaf flops} $parts {
      lappend members [list $leaf {*}[restitch_centroid $flops] $flops]
    }
    dict set new [lindex $chain_x $strip 0] $members
  }

  set chains {}
  set totals {0 0 0 0}
  for {set k 0} {$k < $chain_count} {incr k} {
    set flops [dict get $old $k]
    if {$k == $lite_chain} {
      set order [restitch_order $flops]
    } else {
      set best ""
      foreach band {4.0 6.0 8.0 12.0 16.0} {
        set candidate [restitch_strip [dict get $new $k] [$block micronsToDbu $band]]
        set length [restitch_length $block $candidate]
        if {$best eq "" || $length < $best} {
          set best $length
          set order $candidate
        }
      }
    }
    if {[llength $order] > 1 && [lindex $order end] in $first_stages} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    # rewire from the net that fed the chain's first flop
    set net [dict get $heads $k]
    foreach inst $order {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      $inst setDoNotTouch $kept
      set net [[$inst findITerm QN] getNet]
    }
    set buffer [$block findInst "scan_out_buffer_$k"]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    # the output buffer stands by its port. Beside the chain's last flop it
    # sent the chains of the east half along the south edge to their ports,
    # through the pin edge of the first instruction bank.
    set pin [[$block findBTerm "scan_out\[$k\]"] getFirstPinLocation]
    $buffer setLocation [lindex $pin 0] [expr {[[$block getCoreArea] yMin] + 4000}]

    set figures [list [restitch_leaf_hops $flops] [restitch_leaf_hops $order] \
      [restitch_length $block $flops] [restitch_length $block $order]]
    puts [format "scan restitch: chain %2d %5d -> %5d flops, hops between leaves %5d -> %5d, %7.1f -> %7.1f um" \
      $k [llength $flops] [llength $order] {*}$figures]
    set totals [lmap total $totals figure $figures { expr {$total + $figure} }]
    lappend chains $k $order
  }
  puts [format "scan restitch: all chains, hops between leaves %d -> %d, %.1f -> %.1f um" {*}$totals]
  puts "scan restitch: [restitch_sweep $block] buffers left without loads removed"

  # chain file for the shift test, as the stitch writes it
  # the chains change length, so only the comments are kept
  set stream [open $source_file r]
  set comments {}
  set declared 0
  foreach line [split [read $stream] \n] {
    if {[string match "#*" $line]} { lappend comments $line }
    if {[string match "chain *" $line]} { incr declared }
  }
  close $stream
  if {$declared != $chain_count} {
    error "scan restitch: $source_file declares $declared chains, not $chain_count"
  }
  set stream [open $chain_file w]
  puts $stream [join $comments \n]
  foreach {k order} $chains {
    set clock [expr {$k == $lite_chain ? "lite_clk" : "clk"}]
    puts $stream "chain $k scan_in\[$k\] scan_out\[$k\] $clock [llength $order] [llength $order]"
  }
  foreach {k order} $chains {
    set position 0
    foreach inst $order {
      puts $stream "flop $k $position [$inst getName] [[$inst getMaster] getName]"
      incr position
    }
  }
  close $stream
}

# flops whose D input a reset port reaches through repeaters only
proc restitch_first_stages {ports} {
  set block [ord::get_db_block]
  set first_stages {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|BUF|HB)[a-z0-9]*_ASAP7} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
          }
        } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend first_stages $inst
        }
      }
    }
  }
  return $first_stages
}
