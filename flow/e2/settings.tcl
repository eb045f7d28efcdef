
# two-engine derivative
# appended to a copy of the settings above by make; every value not set here
# is the one-engine tile's

# outline by the plan's rule, from the derivative's first synthesis; the
# growth from the scan netlist to the routed cells is release 1.3's measure
unset -nocomplain core_rows core_sites
set placement_growth 0.21
