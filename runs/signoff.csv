name,figure,value
llc_bank,bench_hit_latency_cycles,10
llc_bank,bench_hits_per_kcycle_with_misses,1000
llc_bank,bench_lines_per_kcycle,1000
llc_bank,bench_replayed_misses_pct,66
llc_bank,bench_write_hits_per_kcycle,1000
llc_bank,cell_area_um2,4213.94
llc_bank,core_area_um2,61722.7
llc_bank,die_area_um2,62804.5
llc_bank,excepted_endpoints,0
llc_bank,exceptions,1
llc_bank,hold_slack_ns,0.005766
llc_bank,period_ns,1.0714
llc_bank,power_mw,135.86
llc_bank,setup_slack_ns,0.005486
llc_bank,synth_cells,23510
llc_bank,timed_endpoints,25969
llc_bank,wire_length_um,602422
llc_slice,bench_hit_latency_cycles,10
llc_slice,bench_lines_per_kcycle,1000
llc_slice,cell_area_um2,11596.2
llc_slice,core_area_um2,669923
llc_slice,die_area_um2,672060
llc_slice,excepted_endpoints,765
llc_slice,exceptions,17
llc_slice,hold_slack_ns,-0.029692
llc_slice,max_delays_ns,16.0714
llc_slice,period_ns,1.0714
llc_slice,power_mw,1100.63
llc_slice,setup_slack_ns,-0.28214
llc_slice,synth_cells,47214
llc_slice,timed_endpoints,78513
llc_slice,wire_length_um,3.80239e+06
