# spare lite_clk flops by the lite_clk logic
# The south edge groups expect the AXI4-Lite slave beside its pins. In the
# derivative the write data registers follow their loads (the table copies of
# both engines, the counters and the instruction banks' write data) into the
# bank column, up to 158 um from the nearest lite_clk flop, so a flop of its
# own goes to every cluster of lite_clk logic beyond reach of one. The logic
# is taken where global placement left it, before repair.

proc lite_clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc lite_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers and tree cells below the clock port
# a clock gate passes the clock on from GCLK
set registers {}
set tree {}
set pending [list [[$block findBTerm lite_clk] getNet]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$inst findITerm GCLK] eq "NULL"} {
      if {![string match spare_* [$inst getName]]} { dict set registers $inst 1 }
      continue
    }
    dict set tree $inst 1
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
    }
  }
}
if {![dict size $registers]} { error "spares: no register on lite_clk" }

# gates on paths that start and end at the domain's registers or at the
# AXI4-Lite ports
proc lite_gate {inst} {
  global tree
  set master [$inst getMaster]
  expr {[$master isCore] && ![lite_clocked $master] && ![dict exists $tree $inst]
    && ![string match spare_* [$inst getName]]}
}

proc lite_cone {starts into out_of} {
  set reached {}
  set pending $starts
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne $into} continue
      set inst [$iterm getInst]
      if {[dict exists $reached $inst] || ![lite_gate $inst]} continue
      dict set reached $inst 1
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq $out_of && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $reached
}

set launched {}
set captured {}
foreach bterm [$block getBTerms] {
  if {![string match s_axil_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend launched [$bterm getNet] } else { lappend captured [$bterm getNet] }
}
dict for {inst _} $registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] eq "OUTPUT"} { lappend launched [$iterm getNet] } else { lappend captured [$iterm getNet] }
  }
}
set forward [lite_cone $launched INPUT OUTPUT]
set backward [lite_cone $captured OUTPUT INPUT]
set cells [dict keys $registers]
dict for {inst _} $forward {
  if {[dict exists $backward $inst]} { lappend cells $inst }
}

# distance of each cell to its nearest lite_clk flop
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_lite_clk [$inst getName]]} { lappend flops [lite_centre $inst] }
}
set points {}
foreach inst $cells {
  lassign [lite_centre $inst] x y
  set nearest Inf
  foreach flop $flops {
    lassign $flop fx fy
    set nearest [expr {min($nearest, hypot($x - $fx, $y - $fy))}]
  }
  lappend points [list $x $y $nearest]
}

# farthest cell first, a flop at the centre of the cells beyond reach around it
# The reach is as far as a point can lie from the interior grid's nearest
# group. A cell that a keep-out leaves beyond reach of its new flop is
# dropped, so that the loop ends.
set reach [expr {$spare_pitch / sqrt(2) * $dbu}]
set added 0
while 1 {
  set far {0 0 -1}
  foreach point $points {
    if {[lindex $point 2] > [lindex $far 2]} { set far $point }
  }
  lassign $far far_x far_y distance
  if {$distance <= $reach} break

  set sum_x 0.0
  set sum_y 0.0
  set members 0
  foreach point $points {
    lassign $point x y nearest
    if {$nearest <= $reach || hypot($x - $far_x, $y - $far_y) > $reach} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr members
  }
  # a tie and the flop alone, since the interior grid's groups carry the gates
  lassign [spare_site [expr {round($sum_x / $members)}] [expr {round($sum_y / $members)}] $keep_outs $core] x y
  incr count [spare_group spare_lite_$added $x $y {} {lite_clk}]
  incr groups
  incr added
  puts [format "spares: lite_clk flop %d at %.1f %.1f for %d cells, the farthest %.1f um from a flop" \
    $added [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members [expr {$distance / $dbu}]]

  set kept {}
  foreach point $points {
    lassign $point px py nearest
    set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
    if {$px == $far_x && $py == $far_y && $nearest > $reach} continue
    lappend kept [list $px $py $nearest]
  }
  set points $kept
}
puts "spares: $added lite_clk flops added for [llength $cells] cells of lite_clk logic"
