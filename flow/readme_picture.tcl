source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# cells, macros, edge pins and the M7 reservation, without wires or supplies
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/$pin_layer_horizontal" visible true
gui::set_display_controls "Layers/$pin_layer_vertical" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/$pin_layer_horizontal" color orange
gui::set_display_controls "Layers/$pin_layer_vertical" color orange
gui::set_display_controls "Blockages/Routing" visible true
gui::set_display_controls "Misc/Labels" visible true

# a block pin is drawn only while its net is shown and pin names are on; the
# wires stay hidden with the routing shapes, and the names are too small to
# appear at this scale
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Pin Names" visible true

# edge pins
# a pin is 84 nm long and too small to draw at this scale, so each one gets a
# second pin shape, a bar reaching out of the die; the bar is a pin of its own
# because the viewer indexes new pins only, and the database is never written
set reach [expr {round(2.0 * $dbu)}]
set thickness [expr {round(0.15 * $dbu)}]
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge left
    set bar [list [expr {[$die xMin] - $reach}] [expr {$y - $thickness}] [$die xMin] [expr {$y + $thickness}]]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
    set bar [list [$die xMax] [expr {$y - $thickness}] [expr {[$die xMax] + $reach}] [expr {$y + $thickness}]]
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge top
    set bar [list [expr {$x - $thickness}] [$die yMax] [expr {$x + $thickness}] [expr {[$die yMax] + $reach}]]
  } else {
    set edge bottom
    set bar [list [expr {$x - $thickness}] [expr {[$die yMin] - $reach}] [expr {$x + $thickness}] [$die yMin]]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$box getTechLayer] {*}$bar
  $pin setPlacementStatus FIRM
  dict lappend spans $edge [um [expr {$edge in {left right} ? $y : $x}]]
}

# macros by role, each role in its own highlight colour
set roles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set path [string map {\\ {}} [$inst getName]]
  if {[$master getName] eq $bank_master} {
    set role bank
  } elseif {[$master getName] eq $descriptor_master} {
    set role descriptors
  } elseif {[regexp -nocase $egress_pattern $path]} {
    set role egress
  } else {
    set role ""
    foreach {candidate pattern} $role_patterns {
      if {[regexp -nocase $pattern $path]} { set role $candidate; break }
    }
    if {$role eq ""} { error "picture: no role for macro $path" }
  }
  dict lappend roles $role $inst
}

set role_styles {
  bank    {0 {instruction banks}}
  context {1 {register contexts}}
  window  {2 {header windows}}
  result  {3 {lookup results}}
  egress  {4 {egress banks}}
  descriptors {5 {descriptor store}}
}

# labels
# the text scales with the picture, so it keeps its size after the make
# target shrinks the image to the README's width
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2700}]
set text_size [expr {max(10, round($width / 64.0))}]
set margin_side [expr {0.15 * $die_width}]
set margin_end [expr {0.1 * $die_height}]
# the pin bars and the viewer's pin markers take about 6 um beyond the die
set pin_zone 6.0
set picture_width [expr {$die_width + 2 * $margin_side}]
set line_height [expr {1.25 * $text_size * $picture_width / $width}]

proc add_lines {x y lines color} {
  set top [expr {$y + ([llength $lines] - 1) * $::line_height / 2.0}]
  foreach line $lines {
    add_label -position [list $x $top] -anchor center -color $color -size $::text_size $line
    set top [expr {$top - $::line_height}]
  }
}

# banks and egress get one label each, engine memories one per macro
dict for {role insts} $roles {
  lassign [dict get $role_styles $role] group text
  set groups [expr {$role in {bank egress} ? [list $insts] : [lmap inst $insts { list $inst }]}]
  foreach members $groups {
    set left Inf
    set bottom Inf
    set right -Inf
    set top -Inf
    foreach inst $members {
      gui::highlight_inst [$inst getName] $group
      set box [$inst getBBox]
      set left [expr {min($left, [um [$box xMin]])}]
      set bottom [expr {min($bottom, [um [$box yMin]])}]
      set right [expr {max($right, [um [$box xMax]])}]
      set top [expr {max($top, [um [$box yMax]])}]
    }
    add_lines [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] [split $text] white
  }
}

set edge_text {
  left   {headers in}
  right  {headers out}
  top    {lookup requests and responses}
  bottom {AXI4-Lite, scan, clocks and resets}
}
dict for {edge positions} $spans {
  set middle [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2}]
  set text [dict get $edge_text $edge]
  switch $edge {
    left   { add_lines [expr {-($margin_side + $pin_zone) / 2}] $middle [split $text] white }
    right  { add_lines [expr {$die_width + ($margin_side + $pin_zone) / 2}] $middle [split $text] white }
    top    { add_lines $middle [expr {$die_height + ($margin_end + $pin_zone) / 2}] [list $text] white }
    bottom { add_lines $middle [expr {-($margin_end + $pin_zone) / 2}] [list $text] white }
  }
}

# the north pins sit over the centre column in every floorplan, so the key to
# the M7 stripes goes to the left of them
add_label -position [list 0 [expr {$die_height + ($margin_end + $pin_zone) / 2}]] \
  -anchor "left center" -color "#c07090" -size $text_size "M7 reserve"

save_image -area [list [expr {-$margin_side}] [expr {-$margin_end}] \
  [expr {$die_width + $margin_side}] [expr {$die_height + $margin_end}]] \
  -width $width $::env(PICTURE_PNG)
