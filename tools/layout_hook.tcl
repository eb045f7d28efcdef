# hold repair leaves ends that already meet the margin as they are; by
# default it pads them too, which on global routes doubled the port inputs'
# delay cells of the release layout (runs/hold_repair.rst)
set hold_repair_options {-hold_missed_only}
