name,figure,value
nhu_replica,bench_latency_cycles,8
nhu_replica,bench_lookups_per_cycle,8
nhu_replica,bench_window_end_ns,10892
nhu_replica,bench_window_start_ns,4393
nhu_replica,cell_area_um2,2058.62
nhu_replica,core_area_um2,19509.8
nhu_replica,die_area_um2,19509.8
nhu_replica,excepted_endpoints,0
nhu_replica,exceptions,2
nhu_replica,hold_slack_ns,0.014512
nhu_replica,period_ns,1
nhu_replica,power_mw,72.7794
nhu_replica,setup_slack_ns,0.076121
nhu_replica,synth_cells,9203
nhu_replica,timed_endpoints,13920
nhu_replica,wire_length_um,192259
nhu_replica_1200,bench_latency_cycles,8
nhu_replica_1200,bench_lookups_per_cycle,8
nhu_replica_1200,bench_window_end_ns,10409
nhu_replica_1200,bench_window_start_ns,4185
nhu_replica_1200,cell_area_um2,1847.5
nhu_replica_1200,core_area_um2,19509.8
nhu_replica_1200,die_area_um2,19509.8
nhu_replica_1200,excepted_endpoints,0
nhu_replica_1200,exceptions,2
nhu_replica_1200,hold_slack_ns,0.005556
nhu_replica_1200,period_ns,0.833
nhu_replica_1200,power_mw,86.5525
nhu_replica_1200,setup_slack_ns,0.021558
nhu_replica_1200,synth_cells,9218
nhu_replica_1200,timed_endpoints,13920
nhu_replica_1200,wire_length_um,190859
nhu_replica_b4,bench_latency_cycles,8
nhu_replica_b4,bench_lookups_per_cycle,8
nhu_replica_b4,bench_window_end_ns,20899
nhu_replica_b4,bench_window_start_ns,14400
nhu_replica_b4,cell_area_um2,2077.96
nhu_replica_b4,core_area_um2,19972.7
nhu_replica_b4,die_area_um2,19972.7
nhu_replica_b4,excepted_endpoints,0
nhu_replica_b4,exceptions,2
nhu_replica_b4,hold_slack_ns,0.007027
nhu_replica_b4,period_ns,1
nhu_replica_b4,power_mw,75.4298
nhu_replica_b4,setup_slack_ns,0.057077
nhu_replica_b4,synth_cells,10212
nhu_replica_b4,timed_endpoints,15792
nhu_replica_b4,wire_length_um,252717
nhu_replica_rev_b,bench_latency_cycles,8
nhu_replica_rev_b,bench_lookups_per_cycle,8
nhu_replica_rev_b,bench_window_end_ns,10893
nhu_replica_rev_b,bench_window_start_ns,4394
nhu_replica_rev_b,cell_area_um2,1883.21
nhu_replica_rev_b,core_area_um2,19509.8
nhu_replica_rev_b,die_area_um2,19509.8
nhu_replica_rev_b,excepted_endpoints,0
nhu_replica_rev_b,exceptions,2
nhu_replica_rev_b,hold_slack_ns,0.005661
nhu_replica_rev_b,period_ns,1
nhu_replica_rev_b,power_mw,72.4724
nhu_replica_rev_b,setup_slack_ns,0.082069
nhu_replica_rev_b,synth_cells,9203
nhu_replica_rev_b,timed_endpoints,13920
nhu_replica_rev_b,wire_length_um,193992
nhu_top,bench_latency_cycles,8
nhu_top,bench_lookups_per_cycle,8
nhu_top,bench_window_end_ns,10892
nhu_top,bench_window_start_ns,4393
nhu_top,cell_area_um2,1843.09
nhu_top,core_area_um2,121243
nhu_top,die_area_um2,121706
nhu_top,excepted_endpoints,5342
nhu_top,exceptions,21
nhu_top,hold_slack_ns,0.009878
nhu_top,max_delays_ns,15
nhu_top,period_ns,1
nhu_top,power_mw,314.521
nhu_top,setup_slack_ns,0.049997
nhu_top,synth_cells,6073
nhu_top,timed_endpoints,15647
nhu_top,wire_length_um,172855
nhu_top-underflow_block,bench_latency_cycles,8
nhu_top-underflow_block,bench_lookups_per_cycle,8
nhu_top-underflow_block,bench_window_end_ns,10893
nhu_top-underflow_block,bench_window_start_ns,4394
nhu_top-underflow_block,cell_area_um2,1783
nhu_top-underflow_block,core_area_um2,121243
nhu_top-underflow_block,die_area_um2,121706
nhu_top-underflow_block,excepted_endpoints,5342
nhu_top-underflow_block,exceptions,21
nhu_top-underflow_block,hold_slack_ns,0.016202
nhu_top-underflow_block,max_delays_ns,15
nhu_top-underflow_block,period_ns,1
nhu_top-underflow_block,power_mw,314.182
nhu_top-underflow_block,setup_slack_ns,0.072692
nhu_top-underflow_block,synth_cells,6030
nhu_top-underflow_block,timed_endpoints,15647
nhu_top-underflow_block,wire_length_um,171886
nhu_top_1200,bench_latency_cycles,8
nhu_top_1200,bench_lookups_per_cycle,8
nhu_top_1200,bench_window_end_ns,10409
nhu_top_1200,bench_window_start_ns,4185
nhu_top_1200,cell_area_um2,1425.44
nhu_top_1200,core_area_um2,121243
nhu_top_1200,die_area_um2,121706
nhu_top_1200,excepted_endpoints,5342
nhu_top_1200,exceptions,21
nhu_top_1200,hold_slack_ns,0.005813
nhu_top_1200,max_delays_ns,15.833
nhu_top_1200,period_ns,0.833
nhu_top_1200,power_mw,373.026
nhu_top_1200,setup_slack_ns,0.024025
nhu_top_1200,synth_cells,6017
nhu_top_1200,timed_endpoints,15647
nhu_top_1200,wire_length_um,170241
nhu_top_b4,bench_latency_cycles,8
nhu_top_b4,bench_lookups_per_cycle,8
nhu_top_b4,bench_window_end_ns,20899
nhu_top_b4,bench_window_start_ns,14400
nhu_top_b4,cell_area_um2,1492.31
nhu_top_b4,core_area_um2,123524
nhu_top_b4,die_area_um2,123989
nhu_top_b4,excepted_endpoints,5346
nhu_top_b4,exceptions,21
nhu_top_b4,hold_slack_ns,0.006264
nhu_top_b4,max_delays_ns,15
nhu_top_b4,period_ns,1
nhu_top_b4,power_mw,324.437
nhu_top_b4,setup_slack_ns,0.079884
nhu_top_b4,synth_cells,6025
nhu_top_b4,timed_endpoints,15657
nhu_top_b4,wire_length_um,173380
nhu_top_rev_b,bench_latency_cycles,8
nhu_top_rev_b,bench_lookups_per_cycle,8
nhu_top_rev_b,bench_window_end_ns,10893
nhu_top_rev_b,bench_window_start_ns,4394
nhu_top_rev_b,cell_area_um2,1521.57
nhu_top_rev_b,core_area_um2,121243
nhu_top_rev_b,die_area_um2,121706
nhu_top_rev_b,excepted_endpoints,5342
nhu_top_rev_b,exceptions,21
nhu_top_rev_b,hold_slack_ns,0.007063
nhu_top_rev_b,max_delays_ns,15
nhu_top_rev_b,period_ns,1
nhu_top_rev_b,power_mw,312.395
nhu_top_rev_b,setup_slack_ns,0.093822
nhu_top_rev_b,synth_cells,5997
nhu_top_rev_b,timed_endpoints,15647
nhu_top_rev_b,wire_length_um,172066
nhu_top_rev_b-count_clear,bench_latency_cycles,8
nhu_top_rev_b-count_clear,bench_lookups_per_cycle,8
nhu_top_rev_b-count_clear,bench_window_end_ns,10893
nhu_top_rev_b-count_clear,bench_window_start_ns,4394
nhu_top_rev_b-count_clear,cell_area_um2,1529.16
nhu_top_rev_b-count_clear,core_area_um2,121243
nhu_top_rev_b-count_clear,die_area_um2,121706
nhu_top_rev_b-count_clear,excepted_endpoints,5346
nhu_top_rev_b-count_clear,exceptions,21
nhu_top_rev_b-count_clear,hold_slack_ns,0.008293
nhu_top_rev_b-count_clear,max_delays_ns,15
nhu_top_rev_b-count_clear,period_ns,1
nhu_top_rev_b-count_clear,power_mw,312.402
nhu_top_rev_b-count_clear,setup_slack_ns,0.090521
nhu_top_rev_b-count_clear,synth_cells,6019
nhu_top_rev_b-count_clear,timed_endpoints,15657
nhu_top_rev_b-count_clear,wire_length_um,173718
