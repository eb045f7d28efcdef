# spare cells and the revision ties
# Spares are placed once, by the grid below, before any repair, and are never
# moved for a change. Their inputs are tied low, their outputs are open and
# the gates are dont_touch. The flops stay free for the tree builder, which
# would stop on a dont_touch sink, and keep off the scan chains.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set db [ord::get_db]

# keep-outs: every macro with its halo and a cell row of margin
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round(($macro_halo + 0.3) * $dbu)}]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# a point inside a keep-out goes to the nearest side of it that is free
proc spare_site {x y keep_outs core} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set choices {}
      if {$x0 > [$core xMin]} { lappend choices [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] }
      if {$x1 < [$core xMax]} { lappend choices [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] }
      if {$y0 > [$core yMin]} { lappend choices [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] }
      if {$y1 < [$core yMax]} { lappend choices [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]] }
      lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
      set moved 1
    }
    if {!$moved} break
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $::dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $::dbu)}]
  return [list $x $y]
}

# one group: a tie cell, the gates of the mix and its flops, all at one point
# for the legalizer to spread
proc spare_group {name x y mix clocks} {
  global block db dbu
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  set index 0
  foreach {master count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$index]
      incr index
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      $inst setDoNotTouch 1
      lappend cells $inst
    }
  }
  foreach clock $clocks {
    set inst [odb::dbInst_create $block [$db findMaster $::spare_flop] ${name}_flop_$clock]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    lappend cells $inst
  }
  $tie setDoNotTouch 1
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [llength $cells]
}

# interior grid
set count 0
set groups 0
set pitch [expr {round($spare_pitch * $dbu)}]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($width) / $pitch))}]
set rows [expr {max(1, round(double($height) / $pitch))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / double($columns))}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / double($rows))}]
    lassign [spare_site $x $y $keep_outs $core] x y
    incr count [spare_group spare_${row}_${column} $x $y $spare_mix {clk}]
    incr groups
  }
}

# port edges
# the interface logic sits along the edges; the south edge holds the
# AXI4-Lite slave, whose registers are on lite_clk, and gets more buffers and
# delay cells for new port paths
set inset [expr {round($spare_edge_inset * $dbu)}]
foreach {edge edge_pitch mix clocks} [list \
  south $spare_south_pitch [concat $spare_mix $spare_port_mix] {clk lite_clk} \
  north $spare_edge_pitch $spare_mix {clk} \
  west $spare_edge_pitch $spare_mix {clk} \
  east $spare_edge_pitch $spare_mix {clk}] {
  set length [expr {$edge in {south north} ? $width : $height}]
  set steps [expr {max(1, round(double($length) / ($edge_pitch * $dbu)))}]
  for {set step 0} {$step < $steps} {incr step} {
    set along [expr {round(($step + 0.5) * $length / double($steps))}]
    switch $edge {
      south { set x [expr {[$core xMin] + $along}]; set y [expr {[$core yMin] + $inset}] }
      north { set x [expr {[$core xMin] + $along}]; set y [expr {[$core yMax] - $inset}] }
      west { set x [expr {[$core xMin] + $inset}]; set y [expr {[$core yMin] + $along}] }
      east { set x [expr {[$core xMax] - $inset}]; set y [expr {[$core yMin] + $along}] }
    }
    lassign [spare_site $x $y $keep_outs $core] x y
    incr count [spare_group spare_${edge}_$step $x $y $mix $clocks]
    incr groups
  }
}
puts "spares: $groups groups, $count cells"

# revision ties
# each bit's high tie drives nothing until a metal change, so it is placed
# beside the low tie that the register reads
set ties 0
foreach inst [$block getInsts] {
  if {![regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_low$} [$inst getName] -> bit]} continue
  set high [$block findInst [string map {u_low u_high} [$inst getName]]]
  if {$high eq "NULL"} { error "spares: no high tie for revision bit $bit" }
  lassign [$inst getLocation] x y
  $high setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $high setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $high setDoNotTouch 1
  incr ties
}
if {$ties != 4} { error "spares: $ties revision bits found, 4 expected" }
