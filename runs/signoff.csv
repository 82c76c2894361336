name,figure,value
salu-base,bench_cycles,30407
salu-base,bench_decision_latency_cycles,5
salu-base,bench_headers_per_cycle,1
salu-base,bench_rmw_window_cycles,4
salu-base,bench_updates_per_unit_cycle,1
salu-base,bench_workload_end_ns,25810.9
salu-base,bench_workload_start_ns,10722.9
salu-base,cell_area_um2,4885.03
salu-base,core_area_um2,106362
salu-base,die_area_um2,114662
salu-base,die_aspect,1.5
salu-base,excepted_endpoints,2952
salu-base,exceptions,13
salu-base,hold_slack_ns,0.008471
salu-base,max_delays_ns,0.9
salu-base,period_ns,0.943
salu-base,power_mw,159.752
salu-base,setup_slack_ns,0.067083
salu-base,synth_cells,19232
salu-base,timed_endpoints,38288
salu-base,wire_length_um,363354
salu-compact,bench_cycles,30407
salu-compact,bench_decision_latency_cycles,5
salu-compact,bench_headers_per_cycle,1
salu-compact,bench_rmw_window_cycles,4
salu-compact,bench_updates_per_unit_cycle,1
salu-compact,bench_workload_end_ns,25810.9
salu-compact,bench_workload_start_ns,10722.9
salu-compact,cell_area_um2,4902.67
salu-compact,core_area_um2,80544.1
salu-compact,die_area_um2,87787.9
salu-compact,die_aspect,1.5
salu-compact,excepted_endpoints,2952
salu-compact,exceptions,13
salu-compact,hold_slack_ns,0.009478
salu-compact,max_delays_ns,0.9
salu-compact,period_ns,0.943
salu-compact,power_mw,157.552
salu-compact,setup_slack_ns,0.102422
salu-compact,synth_cells,19232
salu-compact,timed_endpoints,38288
salu-compact,wire_length_um,298851
salu-eco-base,bench_cycles,30407
salu-eco-base,bench_decision_latency_cycles,5
salu-eco-base,bench_headers_per_cycle,1
salu-eco-base,bench_rmw_window_cycles,4
salu-eco-base,bench_updates_per_unit_cycle,1
salu-eco-base,bench_workload_end_ns,25810.9
salu-eco-base,bench_workload_start_ns,10722.9
salu-eco-base,cell_area_um2,4885.03
salu-eco-base,core_area_um2,106362
salu-eco-base,die_area_um2,114662
salu-eco-base,die_aspect,1.5
salu-eco-base,excepted_endpoints,2952
salu-eco-base,exceptions,13
salu-eco-base,hold_slack_ns,0.008527
salu-eco-base,max_delays_ns,0.9
salu-eco-base,period_ns,0.943
salu-eco-base,power_mw,159.767
salu-eco-base,setup_slack_ns,0.066142
salu-eco-base,synth_cells,19232
salu-eco-base,timed_endpoints,38288
salu-eco-base,wire_length_um,363354
salu-eco-compact,bench_cycles,30407
salu-eco-compact,bench_decision_latency_cycles,5
salu-eco-compact,bench_headers_per_cycle,1
salu-eco-compact,bench_rmw_window_cycles,4
salu-eco-compact,bench_updates_per_unit_cycle,1
salu-eco-compact,bench_workload_end_ns,25810.9
salu-eco-compact,bench_workload_start_ns,10722.9
salu-eco-compact,cell_area_um2,4902.67
salu-eco-compact,core_area_um2,80544.1
salu-eco-compact,die_area_um2,87787.9
salu-eco-compact,die_aspect,1.5
salu-eco-compact,excepted_endpoints,2952
salu-eco-compact,exceptions,13
salu-eco-compact,hold_slack_ns,0.009463
salu-eco-compact,max_delays_ns,0.9
salu-eco-compact,period_ns,0.943
salu-eco-compact,power_mw,157.562
salu-eco-compact,setup_slack_ns,0.101795
salu-eco-compact,synth_cells,19232
salu-eco-compact,timed_endpoints,38288
salu-eco-compact,wire_length_um,298851
salu-eco-fast,bench_cycles,31766
salu-eco-fast,bench_decision_latency_cycles,5
salu-eco-fast,bench_headers_per_cycle,1
salu-eco-fast,bench_rmw_window_cycles,4
salu-eco-fast,bench_updates_per_unit_cycle,1
salu-eco-fast,bench_workload_end_ns,23932.1
salu-eco-fast,bench_workload_start_ns,10604.1
salu-eco-fast,cell_area_um2,4962.26
salu-eco-fast,core_area_um2,80544.1
salu-eco-fast,die_area_um2,87787.9
salu-eco-fast,die_aspect,1.5
salu-eco-fast,excepted_endpoints,2964
salu-eco-fast,exceptions,14
salu-eco-fast,hold_slack_ns,0.008371
salu-eco-fast,max_delays_ns,0.7
salu-eco-fast,period_ns,0.833
salu-eco-fast,power_mw,179.548
salu-eco-fast,setup_slack_ns,0.021746
salu-eco-fast,synth_cells,19348
salu-eco-fast,timed_endpoints,38288
salu-eco-fast,wire_length_um,300778
salu-eco-spare,bench_cycles,30407
salu-eco-spare,bench_decision_latency_cycles,5
salu-eco-spare,bench_headers_per_cycle,1
salu-eco-spare,bench_rmw_window_cycles,4
salu-eco-spare,bench_updates_per_unit_cycle,1
salu-eco-spare,bench_workload_end_ns,25810.9
salu-eco-spare,bench_workload_start_ns,10722.9
salu-eco-spare,cell_area_um2,4947.59
salu-eco-spare,core_area_um2,80544.1
salu-eco-spare,die_area_um2,87787.9
salu-eco-spare,die_aspect,1.5
salu-eco-spare,excepted_endpoints,2946
salu-eco-spare,exceptions,13
salu-eco-spare,hold_slack_ns,0.00754
salu-eco-spare,max_delays_ns,0.9
salu-eco-spare,period_ns,0.943
salu-eco-spare,power_mw,158.774
salu-eco-spare,setup_slack_ns,0.096563
salu-eco-spare,synth_cells,19725
salu-eco-spare,timed_endpoints,38294
salu-eco-spare,wire_length_um,296169
salu-fast,bench_cycles,31766
salu-fast,bench_decision_latency_cycles,5
salu-fast,bench_headers_per_cycle,1
salu-fast,bench_rmw_window_cycles,4
salu-fast,bench_updates_per_unit_cycle,1
salu-fast,bench_workload_end_ns,23932.1
salu-fast,bench_workload_start_ns,10604.1
salu-fast,cell_area_um2,4962.26
salu-fast,core_area_um2,80544.1
salu-fast,die_area_um2,87787.9
salu-fast,die_aspect,1.5
salu-fast,excepted_endpoints,2964
salu-fast,exceptions,14
salu-fast,hold_slack_ns,0.008353
salu-fast,max_delays_ns,0.7
salu-fast,period_ns,0.833
salu-fast,power_mw,179.537
salu-fast,setup_slack_ns,0.022681
salu-fast,synth_cells,19348
salu-fast,timed_endpoints,38288
salu-fast,wire_length_um,300778
salu-func,bench_cycles,30407
salu-func,bench_decision_latency_cycles,5
salu-func,bench_headers_per_cycle,1
salu-func,bench_rmw_window_cycles,4
salu-func,bench_updates_per_unit_cycle,1
salu-func,bench_workload_end_ns,25810.9
salu-func,bench_workload_start_ns,10722.9
salu-func,cell_area_um2,4947.59
salu-func,core_area_um2,80544.1
salu-func,die_area_um2,87787.9
salu-func,die_aspect,1.5
salu-func,excepted_endpoints,2946
salu-func,exceptions,13
salu-func,hold_slack_ns,0.00754
salu-func,max_delays_ns,0.9
salu-func,period_ns,0.943
salu-func,power_mw,158.813
salu-func,setup_slack_ns,0.096563
salu-func,synth_cells,19725
salu-func,timed_endpoints,38294
salu-func,wire_length_um,296169
salu-spare,bench_cycles,30407
salu-spare,bench_decision_latency_cycles,5
salu-spare,bench_headers_per_cycle,1
salu-spare,bench_rmw_window_cycles,4
salu-spare,bench_updates_per_unit_cycle,1
salu-spare,bench_workload_end_ns,25810.9
salu-spare,bench_workload_start_ns,10722.9
salu-spare,cell_area_um2,4947.59
salu-spare,core_area_um2,80544.1
salu-spare,die_area_um2,87787.9
salu-spare,die_aspect,1.5
salu-spare,excepted_endpoints,2946
salu-spare,exceptions,13
salu-spare,hold_slack_ns,0.007569
salu-spare,max_delays_ns,0.9
salu-spare,period_ns,0.943
salu-spare,power_mw,158.764
salu-spare,setup_slack_ns,0.097446
salu-spare,synth_cells,19725
salu-spare,timed_endpoints,38294
salu-spare,wire_length_um,296169
salu_unit-base,bench_cycles,30407
salu_unit-base,bench_decision_latency_cycles,5
salu_unit-base,bench_headers_per_cycle,1
salu_unit-base,bench_rmw_window_cycles,4
salu_unit-base,bench_updates_per_unit_cycle,1
salu_unit-base,bench_workload_end_ns,25810.9
salu_unit-base,bench_workload_start_ns,10722.9
salu_unit-base,cell_area_um2,1016.75
salu_unit-base,core_area_um2,6139.93
salu_unit-base,die_area_um2,6139.93
salu_unit-base,excepted_endpoints,990
salu_unit-base,exceptions,11
salu_unit-base,hold_slack_ns,0.010461
salu_unit-base,max_delays_ns,0.9
salu_unit-base,period_ns,0.943
salu_unit-base,power_mw,16.5167
salu_unit-base,setup_slack_ns,0.052926
salu_unit-base,synth_cells,5615
salu_unit-base,timed_endpoints,8642
salu_unit-base,wire_length_um,62995.8
salu_unit-compact,bench_cycles,30407
salu_unit-compact,bench_decision_latency_cycles,5
salu_unit-compact,bench_headers_per_cycle,1
salu_unit-compact,bench_rmw_window_cycles,4
salu_unit-compact,bench_updates_per_unit_cycle,1
salu_unit-compact,bench_workload_end_ns,25810.9
salu_unit-compact,bench_workload_start_ns,10722.9
salu_unit-compact,cell_area_um2,1013.83
salu_unit-compact,core_area_um2,6139
salu_unit-compact,die_area_um2,6139
salu_unit-compact,excepted_endpoints,990
salu_unit-compact,exceptions,11
salu_unit-compact,hold_slack_ns,0.009386
salu_unit-compact,max_delays_ns,0.9
salu_unit-compact,period_ns,0.943
salu_unit-compact,power_mw,16.3916
salu_unit-compact,setup_slack_ns,0.057262
salu_unit-compact,synth_cells,5615
salu_unit-compact,timed_endpoints,8642
salu_unit-compact,wire_length_um,63043
salu_unit-fast,bench_cycles,31766
salu_unit-fast,bench_decision_latency_cycles,5
salu_unit-fast,bench_headers_per_cycle,1
salu_unit-fast,bench_rmw_window_cycles,4
salu_unit-fast,bench_updates_per_unit_cycle,1
salu_unit-fast,bench_workload_end_ns,23932.1
salu_unit-fast,bench_workload_start_ns,10604.1
salu_unit-fast,cell_area_um2,1042.85
salu_unit-fast,core_area_um2,6139
salu_unit-fast,die_area_um2,6139
salu_unit-fast,excepted_endpoints,996
salu_unit-fast,exceptions,11
salu_unit-fast,hold_slack_ns,0.009543
salu_unit-fast,max_delays_ns,0.7
salu_unit-fast,period_ns,0.833
salu_unit-fast,power_mw,18.6404
salu_unit-fast,setup_slack_ns,0.020536
salu_unit-fast,synth_cells,5770
salu_unit-fast,timed_endpoints,8648
salu_unit-fast,wire_length_um,64261.6
salu_unit-func,bench_cycles,30407
salu_unit-func,bench_decision_latency_cycles,5
salu_unit-func,bench_headers_per_cycle,1
salu_unit-func,bench_rmw_window_cycles,4
salu_unit-func,bench_updates_per_unit_cycle,1
salu_unit-func,bench_workload_end_ns,25810.9
salu_unit-func,bench_workload_start_ns,10722.9
salu_unit-func,cell_area_um2,1042.32
salu_unit-func,core_area_um2,6139
salu_unit-func,die_area_um2,6139
salu_unit-func,excepted_endpoints,990
salu_unit-func,exceptions,11
salu_unit-func,hold_slack_ns,0.010009
salu_unit-func,max_delays_ns,0.9
salu_unit-func,period_ns,0.943
salu_unit-func,power_mw,16.5567
salu_unit-func,setup_slack_ns,0.050465
salu_unit-func,synth_cells,5621
salu_unit-func,timed_endpoints,8654
salu_unit-func,wire_length_um,65681.6
salu_unit-spare,bench_cycles,30407
salu_unit-spare,bench_decision_latency_cycles,5
salu_unit-spare,bench_headers_per_cycle,1
salu_unit-spare,bench_rmw_window_cycles,4
salu_unit-spare,bench_updates_per_unit_cycle,1
salu_unit-spare,bench_workload_end_ns,25810.9
salu_unit-spare,bench_workload_start_ns,10722.9
salu_unit-spare,cell_area_um2,1042.32
salu_unit-spare,core_area_um2,6139
salu_unit-spare,die_area_um2,6139
salu_unit-spare,excepted_endpoints,984
salu_unit-spare,exceptions,11
salu_unit-spare,hold_slack_ns,0.010016
salu_unit-spare,max_delays_ns,0.9
salu_unit-spare,period_ns,0.943
salu_unit-spare,power_mw,16.5517
salu_unit-spare,setup_slack_ns,0.05067
salu_unit-spare,synth_cells,5686
salu_unit-spare,timed_endpoints,8648
salu_unit-spare,wire_length_um,65369.3
