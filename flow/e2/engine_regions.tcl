# engine fences for global placement
# With both engines free the placer spread each one over the whole die, and
# 7,500 gcell edges overflowed around the bank column. Each engine's
# registers, and the gates that connect mostly to them, are therefore fenced
# into its half for global placement alone; the shared units keep the strips
# by the edges, the column and the corner by the descriptor store.
global ingress_strip channel bank_master descriptor_master engine_fences
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# labels from instance names
# combinational cells carry no unit name, so they take the label that most
# of their neighbours carry, nets of more than 64 pins left out
proc seed_label {name} {
  set path [string map {\\ {}} $name]
  if {[regexp {^g_engine\[([0-9]+)\]\.} $path -> engine]} { return $engine }
  if {[regexp {^u_csr\.g_copy\[([0-9]+)\]\.} $path -> engine]} { return $engine }
  if {[string first . $path] >= 0} { return shared }
  return ""
}

set free {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set seed [seed_label [$inst getName]]
  if {$seed eq ""} {
    lappend free $inst
  } else {
    set label($inst) $seed
  }
}

set net_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set members [lsort -unique [lmap iterm [$net getITerms] { $iterm getInst }]]
  set size [llength $members]
  if {$size < 2 || $size > 64} continue
  set net_members($net_count) $members
  foreach inst $members { lappend inst_nets($inst) $net_count }
  incr net_count
}

for {set round 0} {$round < 50 && [llength $free]} {incr round} {
  set found {}
  set left {}
  foreach inst $free {
    array unset votes
    if {[info exists inst_nets($inst)]} {
      foreach index $inst_nets($inst) {
        set weight [expr {1.0 / ([llength $net_members($index)] - 1)}]
        foreach other $net_members($index) {
          if {[info exists label($other)]} {
            set votes($label($other)) [expr {[info exists votes($label($other))] ? $votes($label($other)) + $weight : $weight}]
          }
        }
      }
    }
    set best ""
    foreach {name score} [array get votes] {
      if {$best eq "" || $score > $best_score} { set best $name; set best_score $score }
    }
    if {$best eq ""} { lappend left $inst } else { lappend found $inst $best }
  }
  if {![llength $found]} break
  foreach {inst name} $found { set label($inst) $name }
  set free $left
}

# fences
# engine 0 from the ingress strip to the bank column, engine 1 from the
# column to the output strip, less the descriptor store and the channel west
# of it, which its pins face. The strips north and south of the column stay
# free for the wires that pass round it: with the engines given 15 um of each
# and the ingress slice held between them, 1,368 gcell edges there overflowed.
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set strip [expr {round($ingress_strip * $dbu)}]
set gap [expr {round($channel * $dbu)}]
set column_west $x1
set column_east $x0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $descriptor_master} { set store [$inst getBBox] }
  if {$master ne $bank_master} continue
  set box [$inst getBBox]
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_east [expr {max($column_east, [$box xMax])}]
}

set fences [dict create \
  0 [list [list [expr {$x0 + $strip}] $y0 $column_west $y1]] \
  1 [list [list $column_east [expr {[$store yMax] + $gap}] [expr {$x1 - $strip}] $y1] \
          [list [$store xMax] $y0 [expr {$x1 - $strip}] [expr {[$store yMax] + $gap}]]]]

set engine_fences {}
dict for {name boxes} $fences {
  set region [odb::dbRegion_create $block fence_$name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign [lmap value $box { expr {int($value)} }] bx0 by0 bx1 by1
    odb::dbBox_create $region $bx0 $by0 $bx1 $by1
    set area [expr {$area + double($bx1 - $bx0) * ($by1 - $by0) / $dbu / $dbu}]
  }
  lappend engine_fences $region
  set members 0
  set cell_area 0.0
  foreach inst [array names label] {
    if {$label($inst) eq $name} {
      $region addInst $inst
      incr members
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "engine regions: %s holds %d cells of %.0f um2 in %d boxes of %.0f um2" \
    $name $members $cell_area [llength $boxes] $area]
}
set shared [llength [lsearch -all [lmap inst [array names label] { set label($inst) }] shared]]
puts "engine regions: $shared shared cells, [llength $free] without a label after $round rounds"
