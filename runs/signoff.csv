name,figure,value
hihi_voq,bench_grant_latency_cycles,8
hihi_voq,bench_grant_latency_spread_cycles,0
hihi_voq,bench_lane_fill_pct,100
hihi_voq,bench_line_fill_pct,100
hihi_voq,bench_window_end_ns,4697
hihi_voq,bench_window_start_ns,2475
hihi_voq,cell_area_um2,1603.22
hihi_voq,core_area_um2,209486
hihi_voq,die_area_um2,211570
hihi_voq,excepted_endpoints,4
hihi_voq,exceptions,6
hihi_voq,grant_latency_run_spread,0
hihi_voq,hold_slack_ns,0.011999
hihi_voq,max_delays_ns,1.111
hihi_voq,period_ns,1.111
hihi_voq,power_mw,392.911
hihi_voq,setup_slack_ns,0.018405
hihi_voq,synth_cells,2280
hihi_voq,timed_endpoints,11733
hihi_voq,wire_length_um,637364
hihi_voq_eco,bench_grant_latency_cycles,8
hihi_voq_eco,bench_grant_latency_spread_cycles,0
hihi_voq_eco,bench_lane_fill_pct,100
hihi_voq_eco,bench_line_fill_pct,100
hihi_voq_eco,bench_window_end_ns,4697
hihi_voq_eco,bench_window_start_ns,2475
hihi_voq_eco,cell_area_um2,1604.37
hihi_voq_eco,core_area_um2,209486
hihi_voq_eco,die_area_um2,211570
hihi_voq_eco,excepted_endpoints,4
hihi_voq_eco,exceptions,6
hihi_voq_eco,grant_latency_run_spread,0
hihi_voq_eco,hold_slack_ns,0.010314
hihi_voq_eco,max_delays_ns,1.111
hihi_voq_eco,period_ns,1.111
hihi_voq_eco,power_mw,392.915
hihi_voq_eco,setup_slack_ns,0.016301
hihi_voq_eco,synth_cells,2299
hihi_voq_eco,timed_endpoints,11733
hihi_voq_eco,wire_length_um,637689
voq_port,bench_grant_latency_cycles,8
voq_port,bench_grant_latency_spread_cycles,0
voq_port,bench_lane_fill_pct,100
voq_port,bench_line_fill_pct,100
voq_port,bench_window_end_ns,4697
voq_port,bench_window_start_ns,2475
voq_port,cell_area_um2,4184.07
voq_port,core_area_um2,18671.8
voq_port,die_area_um2,19301.3
voq_port,excepted_endpoints,0
voq_port,exceptions,2
voq_port,hold_slack_ns,0.0131
voq_port,period_ns,1.111
voq_port,power_mw,47.6324
voq_port,setup_slack_ns,0.037361
voq_port,synth_cells,24338
voq_port,timed_endpoints,18970
voq_port,wire_length_um,200908
voq_port_eco,bench_grant_latency_cycles,8
voq_port_eco,bench_grant_latency_spread_cycles,0
voq_port_eco,bench_lane_fill_pct,100
voq_port_eco,bench_line_fill_pct,100
voq_port_eco,bench_window_end_ns,4697
voq_port_eco,bench_window_start_ns,2475
voq_port_eco,cell_area_um2,4186.63
voq_port_eco,core_area_um2,18671.8
voq_port_eco,die_area_um2,19301.3
voq_port_eco,excepted_endpoints,0
voq_port_eco,exceptions,2
voq_port_eco,hold_slack_ns,0.0131
voq_port_eco,period_ns,1.111
voq_port_eco,power_mw,47.6329
voq_port_eco,setup_slack_ns,0.037372
voq_port_eco,synth_cells,24554
voq_port_eco,timed_endpoints,18970
voq_port_eco,wire_length_um,201226
