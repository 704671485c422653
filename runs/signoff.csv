name,figure,value
trb_part,bench_latency_cycles,13
trb_part,bench_phase_update_cycles,280
trb_part,bench_stream_symbols_per_cycle,1
trb_part,bench_update_interval_symbols,4096
trb_part,cell_area_um2,6326.93
trb_part,core_area_um2,15776.3
trb_part,die_area_um2,15968.7
trb_part,excepted_endpoints,0
trb_part,exceptions,2
trb_part,hold_slack_ns,0.0008
trb_part,period_ns,0.9412
trb_part,power_mw,25.7016
trb_part,setup_slack_ns,0.025035
trb_part,synth_cells,44870
trb_part,timed_endpoints,18378
trb_part,wire_length_um,221727
