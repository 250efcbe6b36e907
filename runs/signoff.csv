name,figure,value
arrowroot_sch,bench_latency_max_cycles,18
arrowroot_sch,bench_throughput_gbps,3276.8
arrowroot_sch,bench_uniform_throughput_gbps,2508.8
arrowroot_sch,bench_workload_end_ns,2546.88
arrowroot_sch,bench_workload_start_ns,546.875
arrowroot_sch,cell_area_um2,9591.22
arrowroot_sch,core_area_um2,23617.1
arrowroot_sch,die_area_um2,24990.9
arrowroot_sch,excepted_endpoints,1604
arrowroot_sch,exceptions,22
arrowroot_sch,hold_slack_ns,0.007383
arrowroot_sch,max_delays_ns,1.25
arrowroot_sch,period_ns,1.25
arrowroot_sch,power_mw,96.3688
arrowroot_sch,setup_slack_ns,0.082131
arrowroot_sch,synth_cells,63730
arrowroot_sch,timed_endpoints,45896
arrowroot_sch,wire_length_um,766081
arrowroot_sch_850,bench_latency_max_cycles,18
arrowroot_sch_850,bench_throughput_gbps,3483
arrowroot_sch_850,bench_uniform_throughput_gbps,2666.7
arrowroot_sch_850,bench_workload_end_ns,2396.1
arrowroot_sch_850,bench_workload_start_ns,514.5
arrowroot_sch_850,cell_area_um2,9591.22
arrowroot_sch_850,core_area_um2,23617.1
arrowroot_sch_850,die_area_um2,24990.9
arrowroot_sch_850,excepted_endpoints,1604
arrowroot_sch_850,exceptions,22
arrowroot_sch_850,hold_slack_ns,0.007383
arrowroot_sch_850,max_delays_ns,1.176
arrowroot_sch_850,period_ns,1.176
arrowroot_sch_850,power_mw,100.818
arrowroot_sch_850,setup_slack_ns,0.008131
arrowroot_sch_850,synth_cells,63730
arrowroot_sch_850,timed_endpoints,45896
arrowroot_sch_850,wire_length_um,766081
arrowroot_sch_eco,bench_latency_max_cycles,18
arrowroot_sch_eco,bench_throughput_gbps,3276.8
arrowroot_sch_eco,bench_uniform_throughput_gbps,2508.8
arrowroot_sch_eco,bench_workload_end_ns,2546.88
arrowroot_sch_eco,bench_workload_start_ns,546.875
arrowroot_sch_eco,cell_area_um2,9591.22
arrowroot_sch_eco,core_area_um2,23617.1
arrowroot_sch_eco,die_area_um2,24990.9
arrowroot_sch_eco,eco_cells_added,0
arrowroot_sch_eco,eco_cells_moved,0
arrowroot_sch_eco,eco_cells_resized,0
arrowroot_sch_eco,excepted_endpoints,1604
arrowroot_sch_eco,exceptions,22
arrowroot_sch_eco,hold_slack_ns,0.00634
arrowroot_sch_eco,max_delays_ns,1.25
arrowroot_sch_eco,period_ns,1.25
arrowroot_sch_eco,power_mw,96.3706
arrowroot_sch_eco,setup_slack_ns,0.081277
arrowroot_sch_eco,synth_cells,63328
arrowroot_sch_eco,timed_endpoints,45896
arrowroot_sch_eco,wire_length_um,766212
arrowroot_sch_eco_850,bench_latency_max_cycles,18
arrowroot_sch_eco_850,bench_throughput_gbps,3483
arrowroot_sch_eco_850,bench_uniform_throughput_gbps,2666.7
arrowroot_sch_eco_850,bench_workload_end_ns,2396.1
arrowroot_sch_eco_850,bench_workload_start_ns,514.5
arrowroot_sch_eco_850,cell_area_um2,9591.22
arrowroot_sch_eco_850,core_area_um2,23617.1
arrowroot_sch_eco_850,die_area_um2,24990.9
arrowroot_sch_eco_850,eco_cells_added,0
arrowroot_sch_eco_850,eco_cells_moved,0
arrowroot_sch_eco_850,eco_cells_resized,0
arrowroot_sch_eco_850,excepted_endpoints,1604
arrowroot_sch_eco_850,exceptions,22
arrowroot_sch_eco_850,hold_slack_ns,0.00634
arrowroot_sch_eco_850,max_delays_ns,1.176
arrowroot_sch_eco_850,period_ns,1.176
arrowroot_sch_eco_850,power_mw,100.82
arrowroot_sch_eco_850,setup_slack_ns,0.007277
arrowroot_sch_eco_850,synth_cells,63328
arrowroot_sch_eco_850,timed_endpoints,45896
arrowroot_sch_eco_850,wire_length_um,766212
