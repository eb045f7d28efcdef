# clock gates split at the bank column
# A gate whose registers lie on both sides of the column gets a copy on the
# side with fewer of them, fed from the same clock, enable and test enable,
# so that no gate's branch crosses the column. A gate is clocked up to 190 ps
# ahead of its registers and a copy loads its enable net, so a gate whose
# enable has little setup slack is left whole.
set column {}
foreach inst [$block getInsts] {
  if {[regexp $column_pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend column [$box xMin] [$box xMax]
  }
}
set column [lsort -integer $column]
set column_middle [expr {([lindex $column 0] + [lindex $column end]) / 2}]

set split_gates 0
set moved_registers 0
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]] || [dict exists $memory_gates [$gate getName]]} continue
  if {[get_property [get_pins [$gate getName]/ENA] slack_max] < $gate_split_enable_slack} continue
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set sides {west {} east {}}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend sides [expr {([$box xMin] + [$box xMax]) / 2 < $column_middle ? "west" : "east"}] $iterm
  }
  if {![llength [dict get $sides west]] || ![llength [dict get $sides east]]} continue

  set side [expr {[llength [dict get $sides west]] < [llength [dict get $sides east]] ? "west" : "east"}]
  set moved [dict get $sides $side]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$side"]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[[$output getNet] getName]_$side"]
  [$copy findITerm GCLK] connect $net
  set x 0
  set y 0
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  incr split_gates
  incr moved_registers [llength $moved]
}
detailed_placement
puts "cts: $split_gates clock gates split at the column, $moved_registers registers moved to the copies"
