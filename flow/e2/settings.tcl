
# two-engine derivative
# appended to a copy of the settings above by make; every value not set here
# is the one-engine tile's

# floorplan
# outline frozen by the one-engine rule at the derivative's synthesis with
# its register slices (76,083 cells, 12,714.6 um2 after the scan swap),
# grown by the 1.21 that both release 1.3 and the derivative's first route
# measured from the scan netlist to the routed cells; the row count is a
# multiple of eight, so that the north and south core edges lie on the same
# M4 track offset. 664 rows planned 46.1% and routed 46.0%, over the bound;
# 672 rows plan 44.5% (die 293.760 x 183.600 um).
set placement_growth 0.21
set core_rows 672
set core_sites 5400

# placement
# the channel between the two inner instruction banks carries both banks'
# pins
set engine_channel_west {u_ifetch.g_bank\[1\].u_bank.u_macro}
set engine_channel_east {u_ifetch.g_bank\[2\].u_bank.u_macro}

# timing repair after the tree and on routes
# Each class of hold endpoint is padded to the floor and the most FF hold
# that routing took from the class's worst endpoint, between the repair's own
# view at global route and the final parasitics, in either revision
# (runs/e2_hold.rst). Hops between leaf nets and paths across branches lose
# the most, since two branches' arrivals move apart when routed, and memory
# inputs and output ports behind long wires next. Endpoints of no class here
# keep hold_margin.
set hold_margin 25
set hold_class_margins {
  "scan within leaf" 20
  "scan between leaves" 31
  "register to register" 26
  "macro input" 29
  "port input" 28
  "port output" 33
}
source [file join $project flow hold_repair.tcl]

# routing
# the bank column and both engine stacks put twice the memory pin edges of
# the one-engine tile into the core, and the first route left 28 gcell edges
# one track over on M2 and M4 along them
set global_route_adjustment {M2 0.15 M3 0.25 M4 0.20 M5 0.10 M6 0.10 M7 0.10}

# floorplan
# the column stands west of the centre by about half the descriptor store's
# share of engine 1's half (1,560 um2 over a core 179 um high), which evens
# the engines' room
set column_shift 4.32

# clock tree
# the egress banks are written from both engines across the column and read
# into registers by the output stage with over 400 ps to spare, so they are
# clocked with the mean register rather than ahead of it
set memory_clock_leads {u_egress.g_bank* 0}
