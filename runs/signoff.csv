name,figure,value
nhu_replica,bench_latency_cycles,8
nhu_replica,bench_lookups_per_cycle,8
nhu_replica,bench_window_end_ns,10892
nhu_replica,bench_window_start_ns,4393
nhu_replica,cell_area_um2,2038.9
nhu_replica,core_area_um2,19509.8
nhu_replica,die_area_um2,19509.8
nhu_replica,excepted_endpoints,0
nhu_replica,exceptions,2
nhu_replica,hold_slack_ns,0.002803
nhu_replica,period_ns,1
nhu_replica,power_mw,72.7338
nhu_replica,setup_slack_ns,0.083635
nhu_replica,synth_cells,9184
nhu_replica,timed_endpoints,13920
nhu_replica,wire_length_um,182454
nhu_replica_1200,bench_latency_cycles,8
nhu_replica_1200,bench_lookups_per_cycle,8
nhu_replica_1200,bench_window_end_ns,10409
nhu_replica_1200,bench_window_start_ns,4185
nhu_replica_1200,cell_area_um2,1850.04
nhu_replica_1200,core_area_um2,19509.8
nhu_replica_1200,die_area_um2,19509.8
nhu_replica_1200,excepted_endpoints,0
nhu_replica_1200,exceptions,2
nhu_replica_1200,hold_slack_ns,0.005681
nhu_replica_1200,period_ns,0.833
nhu_replica_1200,power_mw,86.7133
nhu_replica_1200,setup_slack_ns,0.041524
nhu_replica_1200,synth_cells,9344
nhu_replica_1200,timed_endpoints,13920
nhu_replica_1200,wire_length_um,199397
nhu_replica_b4,bench_latency_cycles,8
nhu_replica_b4,bench_lookups_per_cycle,8
nhu_replica_b4,bench_window_end_ns,20899
nhu_replica_b4,bench_window_start_ns,14400
nhu_replica_b4,cell_area_um2,2052.4
nhu_replica_b4,core_area_um2,19972.7
nhu_replica_b4,die_area_um2,19972.7
nhu_replica_b4,excepted_endpoints,0
nhu_replica_b4,exceptions,2
nhu_replica_b4,hold_slack_ns,0.006655
nhu_replica_b4,period_ns,1
nhu_replica_b4,power_mw,75.1806
nhu_replica_b4,setup_slack_ns,0.076134
nhu_replica_b4,synth_cells,10200
nhu_replica_b4,timed_endpoints,15792
nhu_replica_b4,wire_length_um,240263
nhu_replica_rev_b,bench_latency_cycles,8
nhu_replica_rev_b,bench_lookups_per_cycle,8
nhu_replica_rev_b,bench_window_end_ns,10893
nhu_replica_rev_b,bench_window_start_ns,4394
nhu_replica_rev_b,cell_area_um2,1900.44
nhu_replica_rev_b,core_area_um2,19509.8
nhu_replica_rev_b,die_area_um2,19509.8
nhu_replica_rev_b,excepted_endpoints,0
nhu_replica_rev_b,exceptions,2
nhu_replica_rev_b,hold_slack_ns,0.005711
nhu_replica_rev_b,period_ns,1
nhu_replica_rev_b,power_mw,72.4784
nhu_replica_rev_b,setup_slack_ns,0.046444
nhu_replica_rev_b,synth_cells,9184
nhu_replica_rev_b,timed_endpoints,13920
nhu_replica_rev_b,wire_length_um,197831
nhu_top,bench_latency_cycles,8
nhu_top,bench_lookups_per_cycle,8
nhu_top,bench_window_end_ns,10892
nhu_top,bench_window_start_ns,4393
nhu_top,cell_area_um2,1834.98
nhu_top,core_area_um2,121243
nhu_top,die_area_um2,121706
nhu_top,excepted_endpoints,5338
nhu_top,exceptions,21
nhu_top,hold_slack_ns,0.008179
nhu_top,max_delays_ns,15
nhu_top,period_ns,1
nhu_top,power_mw,314.221
nhu_top,setup_slack_ns,0.091772
nhu_top,synth_cells,6030
nhu_top,timed_endpoints,15637
nhu_top,wire_length_um,181463
nhu_top-underflow_block,bench_latency_cycles,8
nhu_top-underflow_block,bench_lookups_per_cycle,8
nhu_top-underflow_block,bench_window_end_ns,10893
nhu_top-underflow_block,bench_window_start_ns,4394
nhu_top-underflow_block,cell_area_um2,1846.72
nhu_top-underflow_block,core_area_um2,121243
nhu_top-underflow_block,die_area_um2,121706
nhu_top-underflow_block,excepted_endpoints,5338
nhu_top-underflow_block,exceptions,21
nhu_top-underflow_block,hold_slack_ns,0.008471
nhu_top-underflow_block,max_delays_ns,15
nhu_top-underflow_block,period_ns,1
nhu_top-underflow_block,power_mw,314.181
nhu_top-underflow_block,setup_slack_ns,0.091719
nhu_top-underflow_block,synth_cells,6220
nhu_top-underflow_block,timed_endpoints,15637
nhu_top-underflow_block,wire_length_um,183100
nhu_top_1200,bench_latency_cycles,8
nhu_top_1200,bench_lookups_per_cycle,8
nhu_top_1200,bench_window_end_ns,10409
nhu_top_1200,bench_window_start_ns,4185
nhu_top_1200,cell_area_um2,1410.72
nhu_top_1200,core_area_um2,121243
nhu_top_1200,die_area_um2,121706
nhu_top_1200,excepted_endpoints,5338
nhu_top_1200,exceptions,21
nhu_top_1200,hold_slack_ns,0.005511
nhu_top_1200,max_delays_ns,15.833
nhu_top_1200,period_ns,0.833
nhu_top_1200,power_mw,373.662
nhu_top_1200,setup_slack_ns,0.039447
nhu_top_1200,synth_cells,6009
nhu_top_1200,timed_endpoints,15637
nhu_top_1200,wire_length_um,168507
nhu_top_b4,bench_latency_cycles,8
nhu_top_b4,bench_lookups_per_cycle,8
nhu_top_b4,bench_window_end_ns,20899
nhu_top_b4,bench_window_start_ns,14400
nhu_top_b4,cell_area_um2,1498.62
nhu_top_b4,core_area_um2,123524
nhu_top_b4,die_area_um2,123989
nhu_top_b4,excepted_endpoints,5342
nhu_top_b4,exceptions,21
nhu_top_b4,hold_slack_ns,0.006609
nhu_top_b4,max_delays_ns,15
nhu_top_b4,period_ns,1
nhu_top_b4,power_mw,323.487
nhu_top_b4,setup_slack_ns,0.092946
nhu_top_b4,synth_cells,6039
nhu_top_b4,timed_endpoints,15647
nhu_top_b4,wire_length_um,173074
nhu_top_rev_b,bench_latency_cycles,8
nhu_top_rev_b,bench_lookups_per_cycle,8
nhu_top_rev_b,bench_window_end_ns,10893
nhu_top_rev_b,bench_window_start_ns,4394
nhu_top_rev_b,cell_area_um2,1504.29
nhu_top_rev_b,core_area_um2,121243
nhu_top_rev_b,die_area_um2,121706
nhu_top_rev_b,excepted_endpoints,5338
nhu_top_rev_b,exceptions,21
nhu_top_rev_b,hold_slack_ns,0.008046
nhu_top_rev_b,max_delays_ns,15
nhu_top_rev_b,period_ns,1
nhu_top_rev_b,power_mw,312.44
nhu_top_rev_b,setup_slack_ns,0.090074
nhu_top_rev_b,synth_cells,6215
nhu_top_rev_b,timed_endpoints,15637
nhu_top_rev_b,wire_length_um,173900
nhu_top_rev_b-count_clear,bench_latency_cycles,8
nhu_top_rev_b-count_clear,bench_lookups_per_cycle,8
nhu_top_rev_b-count_clear,bench_window_end_ns,10893
nhu_top_rev_b-count_clear,bench_window_start_ns,4394
nhu_top_rev_b-count_clear,cell_area_um2,1504.29
nhu_top_rev_b-count_clear,core_area_um2,121243
nhu_top_rev_b-count_clear,die_area_um2,121706
nhu_top_rev_b-count_clear,excepted_endpoints,5342
nhu_top_rev_b-count_clear,exceptions,21
nhu_top_rev_b-count_clear,hold_slack_ns,0.008038
nhu_top_rev_b-count_clear,max_delays_ns,15
nhu_top_rev_b-count_clear,period_ns,1
nhu_top_rev_b-count_clear,power_mw,312.44
nhu_top_rev_b-count_clear,setup_slack_ns,0.089655
nhu_top_rev_b-count_clear,synth_cells,6224
nhu_top_rev_b-count_clear,timed_endpoints,15647
nhu_top_rev_b-count_clear,wire_length_um,175135
