name,figure,value
ppe_tile,bench_cycles_per_packet,26
ppe_tile,bench_engines,1
ppe_tile,bench_uneven_cycles_per_packet,29.84
ppe_tile,bench_workload_end_ns,16751.5
ppe_tile,bench_workload_start_ns,5010.35
ppe_tile,cell_area_um2,8008.84
ppe_tile,core_area_um2,32702.1
ppe_tile,die_area_um2,33510.2
ppe_tile,engine_cycles_per_packet,26
ppe_tile,excepted_endpoints,12
ppe_tile,exceptions,7
ppe_tile,hold_slack_ns,0.0151
ppe_tile,max_delays_ns,1.176
ppe_tile,period_ns,1.176
ppe_tile,power_mw,40.6487
ppe_tile,setup_slack_ns,0.083028
ppe_tile,synth_cells,40426
ppe_tile,timed_endpoints,41838
ppe_tile,wire_length_um,840430
ppe_tile-hash,bench_cycles_per_packet,26
ppe_tile-hash,bench_engines,1
ppe_tile-hash,bench_uneven_cycles_per_packet,29.84
ppe_tile-hash,bench_workload_end_ns,16751.5
ppe_tile-hash,bench_workload_start_ns,5010.35
ppe_tile-hash,cell_area_um2,8281.86
ppe_tile-hash,core_area_um2,32702.1
ppe_tile-hash,die_area_um2,33510.2
ppe_tile-hash,engine_cycles_per_packet,26
ppe_tile-hash,excepted_endpoints,10
ppe_tile-hash,exceptions,7
ppe_tile-hash,hold_slack_ns,0.019837
ppe_tile-hash,max_delays_ns,1.176
ppe_tile-hash,period_ns,1.176
ppe_tile-hash,power_mw,40.9707
ppe_tile-hash,setup_slack_ns,0.052004
ppe_tile-hash,synth_cells,41333
ppe_tile-hash,timed_endpoints,41969
ppe_tile-hash,wire_length_um,845732
ppe_tile-hash-metal,bench_cycles_per_packet,26
ppe_tile-hash-metal,bench_engines,1
ppe_tile-hash-metal,bench_uneven_cycles_per_packet,29.84
ppe_tile-hash-metal,bench_workload_end_ns,16751.5
ppe_tile-hash-metal,bench_workload_start_ns,5010.35
ppe_tile-hash-metal,cell_area_um2,8281.86
ppe_tile-hash-metal,core_area_um2,32702.1
ppe_tile-hash-metal,die_area_um2,33510.2
ppe_tile-hash-metal,engine_cycles_per_packet,26
ppe_tile-hash-metal,excepted_endpoints,10
ppe_tile-hash-metal,exceptions,7
ppe_tile-hash-metal,hold_slack_ns,0.019837
ppe_tile-hash-metal,max_delays_ns,1.176
ppe_tile-hash-metal,period_ns,1.176
ppe_tile-hash-metal,power_mw,40.9746
ppe_tile-hash-metal,setup_slack_ns,0.054115
ppe_tile-hash-metal,synth_cells,41397
ppe_tile-hash-metal,timed_endpoints,41977
ppe_tile-hash-metal,wire_length_um,847122
ppe_tile-metal,bench_cycles_per_packet,26
ppe_tile-metal,bench_engines,1
ppe_tile-metal,bench_uneven_cycles_per_packet,29.84
ppe_tile-metal,bench_workload_end_ns,16751.5
ppe_tile-metal,bench_workload_start_ns,5010.35
ppe_tile-metal,cell_area_um2,8008.84
ppe_tile-metal,core_area_um2,32702.1
ppe_tile-metal,die_area_um2,33510.2
ppe_tile-metal,engine_cycles_per_packet,26
ppe_tile-metal,excepted_endpoints,12
ppe_tile-metal,exceptions,7
ppe_tile-metal,hold_slack_ns,0.0151
ppe_tile-metal,max_delays_ns,1.176
ppe_tile-metal,period_ns,1.176
ppe_tile-metal,power_mw,40.6516
ppe_tile-metal,setup_slack_ns,0.082888
ppe_tile-metal,synth_cells,40457
ppe_tile-metal,timed_endpoints,41846
ppe_tile-metal,wire_length_um,841729
ppe_tile_e2,bench_bank_conflict_cycles_engine0,2
ppe_tile_e2,bench_bank_conflict_cycles_engine1,2
ppe_tile_e2,bench_cycles_per_packet,14.08
ppe_tile_e2,bench_engines,2
ppe_tile_e2,bench_uneven_cycles_per_packet,14.91
ppe_tile_e2,bench_workload_end_ns,10133
ppe_tile_e2,bench_workload_start_ns,3774.37
ppe_tile_e2,cell_area_um2,14915.1
ppe_tile_e2,core_area_um2,52907.9
ppe_tile_e2,die_area_um2,53934.3
ppe_tile_e2,excepted_endpoints,12
ppe_tile_e2,exceptions,7
ppe_tile_e2,hold_slack_ns,0.015412
ppe_tile_e2,max_delays_ns,1.176
ppe_tile_e2,period_ns,1.176
ppe_tile_e2,power_mw,62.4004
ppe_tile_e2,setup_slack_ns,0.05327
ppe_tile_e2,synth_cells,76070
ppe_tile_e2,timed_endpoints,75306
ppe_tile_e2,wire_length_um,1.60844e+06
ppe_tile_e2-hash,bench_bank_conflict_cycles_engine0,2
ppe_tile_e2-hash,bench_bank_conflict_cycles_engine1,2
ppe_tile_e2-hash,bench_cycles_per_packet,14.08
ppe_tile_e2-hash,bench_engines,2
ppe_tile_e2-hash,bench_uneven_cycles_per_packet,14.91
ppe_tile_e2-hash,bench_workload_end_ns,10133
ppe_tile_e2-hash,bench_workload_start_ns,3774.37
ppe_tile_e2-hash,cell_area_um2,15202.2
ppe_tile_e2-hash,core_area_um2,52907.9
ppe_tile_e2-hash,die_area_um2,53934.3
ppe_tile_e2-hash,excepted_endpoints,10
ppe_tile_e2-hash,exceptions,7
ppe_tile_e2-hash,hold_slack_ns,0.012825
ppe_tile_e2-hash,max_delays_ns,1.176
ppe_tile_e2-hash,period_ns,1.176
ppe_tile_e2-hash,power_mw,62.6968
ppe_tile_e2-hash,setup_slack_ns,0.061909
ppe_tile_e2-hash,synth_cells,77604
ppe_tile_e2-hash,timed_endpoints,75565
ppe_tile_e2-hash,wire_length_um,1.57828e+06
