set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# reserved M7 tracks
# the M9 straps sit in the open part of each group, so no via stack lands on
# a track that the chip's lookup bus owns
set group_width [expr {$m7_group_tracks * $m7_pitch}]
set reserved_width [expr {$m7_reserved_tracks * $m7_pitch}]
set open_centre [expr {$m7_offset + $reserved_width + ($group_width - $reserved_width) / 2.0}]

# core grid
# M8 straps lie between the M6 straps, so no M6 to M9 stack crosses an M8
# strap of the other net
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch [expr {2 * $m6_pitch}] \
  -spacing [expr {$m6_pitch - $m6_width}] -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {2 * $m6_pitch}] \
  -spacing [expr {$m6_pitch - $m8_width}] \
  -offset [expr {$m6_pitch + $m6_width / 2 - $m8_width / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $group_width}] \
  -spacing [expr {$group_width - $m9_width}] \
  -offset [expr {$open_centre - $m9_width / 2 - $core_left}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut pitch breaks the V6 and V8 spacing rules
# each stack's M7 pad must be at most 0.64 um wide and no multiple of 64 nm.
# Six columns of single cuts at 0.114 um make it 0.602 um, where the kit's
# wide V6 bars need a 0.34 um pitch and leave room for two columns only.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 6 \
  -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# the macros' supply pins are M4 bars, met by the M5 straps above them
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# descriptor store grid
# the register file is narrower than the M5 pitch, so a single strap of each
# net crossed it and carried its whole current, 47 mV of drop at sign-off.
# Its own grid lays M5 straps at a fifth of the pitch over it.
set descriptor_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $descriptor_master} { lappend descriptor_instances [$inst getName] }
}
define_pdn_grid -name descriptor -macro -instances $descriptor_instances -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid descriptor -layer M5 -width $m5_width -spacing 0.072 -pitch [expr {$m5_pitch / 5}] -offset 0.3
add_pdn_connect -grid descriptor -layers {M4 M5}
add_pdn_connect -grid descriptor -layers {M5 M6}

pdngen -failed_via_report $build/floorplan/failed_vias.rpt

# lookup bus reservation
set reserved 0
for {set x [expr {$m7_offset - $m7_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $group_width}]} {
  set right [expr {min($x + $reserved_width, $die_width)}]
  create_obstruction -layer M7 -region [list [expr {max($x, 0)}] 0 $right $die_height]
  set reserved [expr {$reserved + $right - max($x, 0)}]
}
puts [format "grid: %.1f%% of the M7 width is reserved in %.3f um groups every %.3f um" \
  [expr {100 * $reserved / $die_width}] $reserved_width $group_width]

# supply checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_supply_pins
