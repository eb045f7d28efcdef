
# two-engine derivative
# appended to a copy of the settings above by make; every value not set here
# is the one-engine tile's

# floorplan
# outline frozen from the derivative's first synthesis by the one-engine
# rule, with release 1.3's growth from the scan netlist to the routed cells;
# the row count is a multiple of eight, so that the north and south core
# edges lie on the same M4 track offset (die 290.304 x 181.440 um)
set placement_growth 0.21
set core_rows 664
set core_sites 5336

# placement
# the channel between the two inner instruction banks carries both banks'
# pins
set engine_channel_west {u_ifetch.g_bank\[1\].u_bank.u_macro}
set engine_channel_east {u_ifetch.g_bank\[2\].u_bank.u_macro}
