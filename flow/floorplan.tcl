source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $barred_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# areas from the netlist
# each DFFHQN is later swapped for the SDFH of its drive, so the core is sized
# for the scan netlist
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} [$master getName] -> drive]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_R]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$master getHeight]] - $area}]
    incr flops
  }
}
set scan_area [expr {$cell_area + $scan_growth}]
puts [format "floorplan: %d flops, cells %.1f um2, after scan %.1f um2, macros %.1f um2" \
  $flops $cell_area $scan_area $macro_area]

# macros by role
set banks {}
set egress {}
set descriptors {}
set engine_memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set path [string map {\\ {}} $name]
  if {$master eq $bank_master} {
    lappend banks $name
  } elseif {$master eq $descriptor_master} {
    lappend descriptors $name
  } elseif {$master eq $memory_master && [regexp $engine_pattern $path -> engine]} {
    set role ""
    foreach {candidate pattern} $role_patterns {
      if {[regexp -nocase $pattern $path]} { set role $candidate; break }
    }
    if {$role eq ""} { error "floorplan: no role for engine memory $name" }
    dict set engine_memories $engine $role $name
  } elseif {$master eq $memory_master && [regexp -nocase $egress_pattern $path]} {
    lappend egress $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the floorplan"
  }
}
set banks [lsort -dictionary $banks]
set egress [lsort -dictionary $egress]
if {[llength $banks] != 4 || [llength $egress] != 2 || [llength $descriptors] != 1} {
  error "floorplan: expected 4 instruction banks, 2 egress banks and a descriptor store,\
    found [llength $banks], [llength $egress] and [llength $descriptors]"
}
set bank [$db findMaster $bank_master]
set bank_width [um [$bank getWidth]]
set bank_height [um [$bank getHeight]]
set memory [$db findMaster $memory_master]
set memory_width [um [$memory getWidth]]
set memory_height [um [$memory getHeight]]

set engines [lsort -integer [dict keys $engine_memories]]
if {[llength $engines] ni {1 2}} { error "floorplan: [llength $engines] engines have no floorplan" }
set column_width [expr {4 * $bank_width + $channel}]
set column_height [expr {$bank_height + $memory_height}]

# stacked memories stand two M4 pitches apart
# their M4 obstructions are wide metal, which needs 72 nm to the other
# memory's obstruction and to its bottom pins, 48 nm above its edge; a whole
# number of pitches keeps every pin on the M4 grid
set stack_gap 0.096

# outline
# the even row count closest to the target utilization, unless the single
# engine's row of macro columns needs a wider core
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set placed_area [expr {$scan_area * (1 + $placement_growth)}]
set core_target [expr {$macro_area + $placed_area / $utilization}]
set estimate [expr {2 * int(sqrt($core_target / $aspect) / $row_height / 2)}]
set best ""
for {set rows [expr {$estimate - 4}]} {$rows <= $estimate + 4} {incr rows 2} {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set sites [expr {round(($aspect * $die_height - 2 * $core_margin) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set error [expr {abs($placed_area / ($core_width * $core_height - $macro_area) - $utilization)}]
  if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $rows $sites] }
}
lassign $best -> rows sites
set least_width 0
if {[llength $engines] == 1} {
  set least_width [expr {$ingress_strip + 3 * $memory_width + $column_width + 2 * $channel}]
  while {$sites * $site_width < $least_width + $site_width} {
    incr rows 2
    set sites [expr {round(($aspect * ($rows * $row_height + 2 * $core_margin) - 2 * $core_margin) / $site_width)}]
  }
}
if {[info exists core_rows]} {
  if {$core_sites * $site_width < $least_width + $site_width} { error "floorplan: the frozen outline is too narrow" }
  set rows $core_rows
  set sites $core_sites
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * $placed_area / ($core_width * $core_height - $macro_area)}]]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

# macros
set bank_orientations {R0 MY R0 MY}
proc bank_offsets {} {
  global bank_width channel
  list 0 $bank_width [expr {2 * $bank_width + $channel}] [expr {3 * $bank_width + $channel}]
}

if {[llength $engines] == 2} {
  # two engines
  # the column sits on the south edge when the strips above and below it
  # cannot both be a full channel
  set column_x [expr {$x0 + round(($core_width - $column_width) / 2 / $site_width) * $site_width}]
  set spare_height [expr {$core_height - $column_height}]
  if {$spare_height >= 2 * $channel} {
    set column_y [expr {$y0 + round($spare_height / 2 / $row_height) * $row_height}]
  } else {
    set column_y $y0
  }
  set bank_y [expr {$column_y + $memory_height + $stack_gap}]
  foreach name $banks offset [bank_offsets] orientation $bank_orientations {
    place_macro -macro_name $name -location [list [expr {$column_x + $offset}] $bank_y] \
      -orientation $orientation -exact
  }
  foreach name $egress x [list $column_x [expr {$column_x + $memory_width}]] orientation {R0 MY} {
    place_macro -macro_name $name -location [list $x $column_y] -orientation $orientation -exact
  }

  set south_span [list [expr {$die_width / 4}] [expr {3 * $die_width / 4}]]

  foreach engine $engines {
    if {$engine == 0} {
      set x [expr {$x0 + $ingress_strip}]
      set orientation MY
    } else {
      set x [expr {$x1 - $ingress_strip - $memory_width}]
      set orientation R0
    }
    set y $y1
    foreach role {result window context} {
      set y [expr {$y - $memory_height - ($role eq "result" ? 0 : $stack_gap)}]
      place_macro -macro_name [dict get $engine_memories $engine $role] \
        -location [list $x $y] -orientation $orientation -exact
    }
  }
} else {
  # one engine
  # the core is too low for a stack of three memories or for the banks over
  # a memory, so the macros stand in one row of columns; width left over goes
  # to the engine channel
  set x [expr {$x0 + $ingress_strip}]
  place_macro -macro_name [dict get $engine_memories 0 window] \
    -location [list $x [expr {$y1 - $memory_height}]] -orientation R0 -exact
  set x [expr {$x + $memory_width}]
  place_macro -macro_name [dict get $engine_memories 0 result] \
    -location [list $x [expr {$y1 - $memory_height}]] -orientation MY -exact
  place_macro -macro_name [dict get $engine_memories 0 context] \
    -location [list $x [expr {$y1 - 2 * $memory_height - $stack_gap}]] -orientation MY -exact

  set egress_x [expr {$x1 - $memory_width}]
  set column_x [expr {$egress_x - $channel - $column_width}]
  set column_x [expr {$x0 + floor(($column_x - $x0) / $site_width) * $site_width}]
  foreach name $banks offset [bank_offsets] orientation $bank_orientations {
    place_macro -macro_name $name -location [list [expr {$column_x + $offset}] $y0] \
      -orientation $orientation -exact
  }
  foreach name $egress y [list [expr {$y1 - $memory_height}] [expr {$y1 - 2 * $memory_height - $stack_gap}]] {
    place_macro -macro_name $name -location [list $egress_x $y] -orientation R0 -exact
  }
  set south_span [list $x0 $column_x]
}

# descriptor store
# stacked on the east instruction bank with its pins to the west, under a VSS
# M9 strap and 5 um from a VDD one. Flush with the east edge its VSS current
# ran 10 um along M6 to the last VSS strap of the die (6.4% of drop), and at
# the core's south edge its write data crowded the bank column's pin edge.
set east_bank [[$block findInst [lindex $banks 3]] getBBox]
place_macro -macro_name [lindex $descriptors 0] \
  -location [list [um [$east_bank xMin]] [expr {[um [$east_bank yMax]] + $stack_gap}]] -orientation R0 -exact

# macro rules
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} { error "floorplan: $name is in [$inst getOrient]" }
  set left [um [$box xMin]]
  set bottom [um [$box yMin]]
  set right [um [$box xMax]]
  set top [um [$box yMax]]
  if {$left < $x0 - 1e-6 || $bottom < $y0 - 1e-6 || $right > $x1 + 1e-6 || $top > $y1 + 1e-6} {
    error "floorplan: $name lies outside the core"
  }
  foreach {gap edge} [list [expr {$left - $x0}] west [expr {$bottom - $y0}] south \
                           [expr {$x1 - $right}] east [expr {$y1 - $top}] north] {
    if {$gap > 1e-6 && $gap < $channel - 1e-6} {
      error [format "floorplan: %s is %.3f um from the %s core edge" $name $gap $edge]
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    set dx [expr {max([um [$obox xMin]] - $right, $left - [um [$obox xMax]])}]
    set dy [expr {max([um [$obox yMin]] - $top, $bottom - [um [$obox yMax]])}]
    if {$dx < -1e-6 && $dy < -1e-6} { error "floorplan: $name overlaps [$other getName]" }
    set overlap_y [expr {$dy < -1e-6}]
    set overlap_x [expr {$dx < -1e-6}]
    if {($overlap_y && $dx > 1e-6 && $dx < $channel - 1e-6) || ($overlap_x && $dy > $stack_gap + 1e-6 && $dy < $channel - 1e-6)} {
      error [format "floorplan: %s and %s leave a channel of %.3f um" $name [$other getName] [expr {max($dx, $dy)}]]
    }
  }
}

# M4 tracks through the memory pins
# the memories stand on the row grid, which leaves their M4 pins half a pitch
# off the kit's M4 tracks and gives the router no access to any of them, so
# the M4 grid is laid in step with the pins
set m4 [[$db getTech] findLayer M4]
set grid [$block findTrackGrid $m4]
lassign [$grid getGridPatternX 0] x_origin - x_step
lassign [$grid getGridPatternY 0] - - y_step
set offsets {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $y_step}]
  }
}
set offsets [lsort -unique -integer $offsets]
if {[llength $offsets] != 1} { error "floorplan: memory pins lie on [llength $offsets] different M4 track offsets" }
odb::dbTrackGrid_destroy $grid
make_tracks M4 -x_offset [um $x_origin] -x_pitch [um $x_step] -y_offset [um [lindex $offsets 0]] -y_pitch [um $y_step]

# rows, taps and keep-outs
# the rows cut a halo away from each macro are the keep-out
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_name $port }]
    lappend ports {*}[lsort -command {apply {{a b} {
      set i -1
      set j -1
      regexp {^(.*)\[([0-9]+)\]$} $a -> a i
      regexp {^(.*)\[([0-9]+)\]$} $b -> b j
      if {$a ne $b} { return [string compare $a $b] }
      expr {$i - $j}
    }}} $names]
  }
  return $ports
}

set spans [dict create \
  left [list $y0 $y1] \
  right [list $y0 $y1] \
  top [list $column_x [expr {$column_x + $column_width}]] \
  bottom $south_span]
set placed {}
dict for {edge patterns} $pin_order {
  set ports [ordered_ports $patterns]
  lassign [dict get $spans $edge] from to
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    if {[dict exists $placed $port]} { error "floorplan: port $port is named on two edges" }
    dict set placed $port $edge
    switch $edge {
      left   { set layer $pin_layer_horizontal; set location [list 0 $position] }
      right  { set layer $pin_layer_horizontal; set location [list $die_width $position] }
      top    { set layer $pin_layer_vertical; set location [list $position $die_height] }
      bottom { set layer $pin_layer_vertical; set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
foreach port [get_ports *] {
  if {![dict exists $placed [get_name $port]]} { error "floorplan: port [get_name $port] has no edge" }
}

source [file join $project flow grid.tcl]

write_stage floorplan
