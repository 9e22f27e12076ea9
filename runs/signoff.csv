name,figure,value
oed,bench_beat_rate_pct,100
oed,bench_cycles,12059
oed,bench_depth_beat_rate_pct,100
oed,bench_depth_message_rate_pct,100
oed,bench_head_stall_pct,0
oed,bench_latency_max_cycles,11
oed,bench_message_rate_pct,100
oed,bench_rotation_beat_rate_pct,54.7
oed,bench_rotation_window_beat_rate_pct,100
oed,bench_single_beat_head_stall_pct,0
oed,bench_single_beat_rate_pct,100
oed,cell_area_um2,10948.3
oed,core_area_um2,73927.6
oed,die_area_um2,76275.6
oed,excepted_endpoints,5965
oed,exceptions,17
oed,hold_slack_ns,0.009807
oed,max_delays_ns,10.941
oed,period_ns,0.941
oed,power_mw,167.008
oed,setup_slack_ns,0.101943
oed,synth_cells,51897
oed,timed_endpoints,72011
oed,wire_length_um,1.29979e+06
