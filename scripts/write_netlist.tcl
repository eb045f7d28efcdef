# netlist of a stage's database, for equivalence
# usage: FLOW_BUILD=dir NETLIST_STAGE=cts $PNR scripts/write_netlist.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
set stage $::env(NETLIST_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build/$stage/$design.odb
write_verilog $build/$stage/$design.v
