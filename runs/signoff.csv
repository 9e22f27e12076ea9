name,figure,value
oed,bench_beat_rate_pct,100
oed,bench_cycles,12058
oed,bench_head_stall_pct,0
oed,bench_latency_max_cycles,10
oed,bench_message_rate_pct,100
oed,bench_rotation_beat_rate_pct,60.1
oed,bench_rotation_window_beat_rate_pct,100
oed,bench_single_beat_head_stall_pct,0
oed,bench_single_beat_rate_pct,100
oed,cell_area_um2,10107.6
oed,core_area_um2,73927.6
oed,die_area_um2,76275.6
oed,excepted_endpoints,5691
oed,exceptions,17
oed,hold_slack_ns,0.007864
oed,max_delays_ns,10.941
oed,period_ns,0.941
oed,power_mw,165.513
oed,setup_slack_ns,0.049878
oed,synth_cells,49351
oed,timed_endpoints,63226
oed,wire_length_um,1.10763e+06
