source [file join [file dirname [info script]] settings.tcl]

read_stage floorplan

# scan flops in place of the plain ones
source_if_present scan_swap.tcl

write_stage scan
