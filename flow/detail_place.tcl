source [file join [file dirname [info script]] settings.tcl]

read_stage global_place
source [file join $project flow spares.tcl]

# repair at the placement
estimate_parasitics -placement
repair_design
repair_timing -setup

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

write_stage place
write_verilog $build/place/$design.v

source [file join $project flow timing.tcl]
