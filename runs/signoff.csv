name,figure,value
trk,bench_bist_end_ns,509896
trk,bench_bist_start_ns,18295.5
trk,bench_steady_end_ns,124446
trk,bench_steady_start_ns,67115.5
trk,bench_throughput_msps,125
trk,cell_area_um2,970784
trk,core_area_um2,2.86835e+06
trk,die_area_um2,3.08925e+06
trk,excepted_endpoints,654
trk,exceptions,24
trk,hold_slack_ns,0.020921
trk,max_delays_ns,8
trk,period_ns,8
trk,power_mw,111.3
trk,setup_slack_ns,0.33469
trk,synth_cells,49788
trk,timed_endpoints,52168
trk,wire_length_um,3.66098e+06
trk_rev2,bench_bist_end_ns,509896
trk_rev2,bench_bist_start_ns,18295.5
trk_rev2,bench_steady_end_ns,124446
trk_rev2,bench_steady_start_ns,67115.5
trk_rev2,bench_throughput_msps,125
trk_rev2,cell_area_um2,970784
trk_rev2,core_area_um2,2.86835e+06
trk_rev2,die_area_um2,3.08925e+06
trk_rev2,excepted_endpoints,654
trk_rev2,exceptions,24
trk_rev2,hold_slack_ns,0.020921
trk_rev2,max_delays_ns,8
trk_rev2,period_ns,8
trk_rev2,power_mw,111.323
trk_rev2,setup_slack_ns,0.334691
trk_rev2,synth_cells,49543
trk_rev2,timed_endpoints,52195
trk_rev2,wire_length_um,3.6729e+06
