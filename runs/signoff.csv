name,figure,value
trb_part,bench_latency_cycles,13
trb_part,bench_phase_update_cycles,280
trb_part,bench_stream_symbols_per_cycle,1
trb_part,bench_update_interval_symbols,4096
trb_part,cell_area_um2,6303.91
trb_part,core_area_um2,15065.8
trb_part,die_area_um2,15253.9
trb_part,excepted_endpoints,0
trb_part,exceptions,2
trb_part,hold_slack_ns,0.003276
trb_part,period_ns,0.9412
trb_part,power_mw,25.7328
trb_part,setup_slack_ns,0.006127
trb_part,synth_cells,44870
trb_part,timed_endpoints,18378
trb_part,wire_length_um,224138
trb_part-base12,bench_latency_cycles,13
trb_part-base12,bench_phase_update_cycles,280
trb_part-base12,bench_stream_symbols_per_cycle,1
trb_part-base12,bench_update_interval_symbols,4096
trb_part-base12,cell_area_um2,6394.19
trb_part-base12,core_area_um2,15065.8
trb_part-base12,die_area_um2,15253.9
trb_part-base12,excepted_endpoints,0
trb_part-base12,exceptions,2
trb_part-base12,hold_slack_ns,0.00403
trb_part-base12,period_ns,0.9412
trb_part-base12,power_mw,25.8247
trb_part-base12,setup_slack_ns,0.003169
trb_part-base12,synth_cells,44870
trb_part-base12,timed_endpoints,18378
trb_part-base12,wire_length_um,224767
trb_top,bench_latency_cycles,13
trb_top,bench_phase_update_cycles,280
trb_top,bench_stream_symbols_per_cycle,1
trb_top,bench_update_interval_symbols,4096
trb_top,cell_area_um2,3283.85
trb_top,core_area_um2,71850.8
trb_top,die_area_um2,71850.8
trb_top,excepted_endpoints,116
trb_top,exceptions,14
trb_top,hold_slack_ns,0.004057
trb_top,max_delays_ns,0.9412
trb_top,period_ns,0.9412
trb_top,power_mw,166.669
trb_top,setup_slack_ns,0.004799
trb_top,synth_cells,17162
trb_top,timed_endpoints,17308
trb_top,wire_length_um,378753
trb_top-base12,bench_latency_cycles,13
trb_top-base12,bench_phase_update_cycles,280
trb_top-base12,bench_stream_symbols_per_cycle,1
trb_top-base12,bench_tune_interval_symbols,4104
trb_top-base12,bench_update_interval_symbols,4096
trb_top-base12,cell_area_um2,3384.7
trb_top-base12,core_area_um2,71850.8
trb_top-base12,die_area_um2,71850.8
trb_top-base12,excepted_endpoints,116
trb_top-base12,exceptions,14
trb_top-base12,hold_slack_ns,0.004056
trb_top-base12,max_delays_ns,0.9412
trb_top-base12,period_ns,0.9412
trb_top-base12,power_mw,167.137
trb_top-base12,setup_slack_ns,0.004355
trb_top-base12,synth_cells,17379
trb_top-base12,timed_endpoints,17308
trb_top-base12,wire_length_um,385615
trb_top-eco1,bench_latency_cycles,13
trb_top-eco1,bench_phase_update_cycles,280
trb_top-eco1,bench_stream_symbols_per_cycle,1
trb_top-eco1,bench_tune_interval_symbols,4098
trb_top-eco1,bench_update_interval_symbols,4096
trb_top-eco1,cell_area_um2,3301.95
trb_top-eco1,core_area_um2,71850.8
trb_top-eco1,die_area_um2,71850.8
trb_top-eco1,excepted_endpoints,116
trb_top-eco1,exceptions,14
trb_top-eco1,hold_slack_ns,0.004056
trb_top-eco1,max_delays_ns,0.9412
trb_top-eco1,period_ns,0.9412
trb_top-eco1,power_mw,166.684
trb_top-eco1,setup_slack_ns,0.004752
trb_top-eco1,synth_cells,17379
trb_top-eco1,timed_endpoints,17308
trb_top-eco1,wire_length_um,384871
trb_top-eco2,bench_latency_cycles,13
trb_top-eco2,bench_loop_mean_excess_lsb,1
trb_top-eco2,bench_phase_update_cycles,280
trb_top-eco2,bench_stream_symbols_per_cycle,1
trb_top-eco2,bench_tune_interval_symbols,4104
trb_top-eco2,bench_update_interval_symbols,4096
trb_top-eco2,cell_area_um2,3384.7
trb_top-eco2,core_area_um2,71850.8
trb_top-eco2,die_area_um2,71850.8
trb_top-eco2,excepted_endpoints,116
trb_top-eco2,exceptions,14
trb_top-eco2,hold_slack_ns,0.004313
trb_top-eco2,max_delays_ns,0.9412
trb_top-eco2,period_ns,0.9412
trb_top-eco2,power_mw,167.132
trb_top-eco2,setup_slack_ns,0.003028
trb_top-eco2,synth_cells,17976
trb_top-eco2,timed_endpoints,17372
trb_top-eco2,wire_length_um,394633
trb_top-r13,bench_latency_cycles,13
trb_top-r13,bench_loop_mean_excess_lsb,1
trb_top-r13,bench_phase_update_cycles,280
trb_top-r13,bench_stream_symbols_per_cycle,1
trb_top-r13,bench_tune_interval_symbols,4104
trb_top-r13,bench_update_interval_symbols,4096
trb_top-r13,cell_area_um2,3619.89
trb_top-r13,core_area_um2,71850.8
trb_top-r13,die_area_um2,71850.8
trb_top-r13,excepted_endpoints,116
trb_top-r13,exceptions,14
trb_top-r13,hold_slack_ns,0.004446
trb_top-r13,max_delays_ns,0.9412
trb_top-r13,period_ns,0.9412
trb_top-r13,power_mw,167.591
trb_top-r13,setup_slack_ns,0.00467
trb_top-r13,synth_cells,18222
trb_top-r13,timed_endpoints,17552
trb_top-r13,wire_length_um,409850
