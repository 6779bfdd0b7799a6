name,figure,value
prec_slice,bench_beam_symbols_per_kcycle,500
prec_slice,bench_cycles,9738
prec_slice,bench_latency_cycles,57
prec_slice,bench_passthrough_cycles,2
prec_slice,cell_area_um2,7997.99
prec_slice,core_area_um2,26048.2
prec_slice,die_area_um2,27490.1
prec_slice,excepted_endpoints,4
prec_slice,exceptions,8
prec_slice,hold_slack_ns,0.003165
prec_slice,max_delays_ns,1
prec_slice,period_ns,1
prec_slice,power_mw,162.936
prec_slice,setup_slack_ns,0.005699
prec_slice,synth_cells,53429
prec_slice,timed_endpoints,31330
prec_slice,wire_length_um,391373
prec_slice_mute,bench_beam_symbols_per_kcycle,500
prec_slice_mute,bench_cycles,9738
prec_slice_mute,bench_latency_cycles,57
prec_slice_mute,bench_mute_switch_edges,3
prec_slice_mute,bench_passthrough_cycles,2
prec_slice_mute,cell_area_um2,8069.75
prec_slice_mute,core_area_um2,26048.2
prec_slice_mute,die_area_um2,27490.1
prec_slice_mute,excepted_endpoints,4
prec_slice_mute,exceptions,8
prec_slice_mute,hold_slack_ns,0.003165
prec_slice_mute,max_delays_ns,1
prec_slice_mute,period_ns,1
prec_slice_mute,power_mw,163.004
prec_slice_mute,setup_slack_ns,0.011842
prec_slice_mute,start_nets_rerouted,1123
prec_slice_mute,synth_cells,54110
prec_slice_mute,timed_endpoints,31398
prec_slice_mute,wire_length_um,401932
prec_slice_satseen,bench_beam_symbols_per_kcycle,500
prec_slice_satseen,bench_cycles,9746
prec_slice_satseen,bench_latency_cycles,57
prec_slice_satseen,bench_mute_switch_edges,3
prec_slice_satseen,bench_passthrough_cycles,2
prec_slice_satseen,cell_area_um2,8069.75
prec_slice_satseen,core_area_um2,26048.2
prec_slice_satseen,die_area_um2,27490.1
prec_slice_satseen,excepted_endpoints,4
prec_slice_satseen,exceptions,8
prec_slice_satseen,hold_slack_ns,0.003165
prec_slice_satseen,max_delays_ns,1
prec_slice_satseen,period_ns,1
prec_slice_satseen,power_mw,162.994
prec_slice_satseen,setup_slack_ns,0.011842
prec_slice_satseen,synth_cells,53886
prec_slice_satseen,timed_endpoints,31400
prec_slice_satseen,wire_length_um,402037
