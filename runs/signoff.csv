name,figure,value
ppe_tile,bench_cycles_per_packet,26
ppe_tile,bench_engines,1
ppe_tile,bench_uneven_cycles_per_packet,29.84
ppe_tile,bench_workload_end_ns,16703.3
ppe_tile,bench_workload_start_ns,4962.13
ppe_tile,cell_area_um2,10186.5
ppe_tile,core_area_um2,32702.1
ppe_tile,die_area_um2,33510.2
ppe_tile,engine_cycles_per_packet,26
ppe_tile,excepted_endpoints,10
ppe_tile,exceptions,7
ppe_tile,hold_slack_ns,0.010888
ppe_tile,max_delays_ns,1.176
ppe_tile,period_ns,1.176
ppe_tile,power_mw,55.3599
ppe_tile,setup_slack_ns,0.113046
ppe_tile,synth_cells,46222
ppe_tile,timed_endpoints,57145
ppe_tile,wire_length_um,872936
