name,figure,value
prec_slice,bench_beam_symbols_per_kcycle,500
prec_slice,bench_cycles,9738
prec_slice,bench_latency_cycles,57
prec_slice,bench_passthrough_cycles,2
prec_slice,cell_area_um2,7569.45
prec_slice,core_area_um2,26048.2
prec_slice,die_area_um2,27490.1
prec_slice,excepted_endpoints,4
prec_slice,exceptions,8
prec_slice,hold_slack_ns,0.004067
prec_slice,max_delays_ns,1
prec_slice,period_ns,1
prec_slice,power_mw,162.299
prec_slice,setup_slack_ns,0.012002
prec_slice,synth_cells,51396
prec_slice,timed_endpoints,30652
prec_slice,wire_length_um,377977
prec_slice_mute,bench_beam_symbols_per_kcycle,500
prec_slice_mute,bench_cycles,9738
prec_slice_mute,bench_latency_cycles,57
prec_slice_mute,bench_mute_switch_edges,3
prec_slice_mute,bench_passthrough_cycles,2
prec_slice_mute,cell_area_um2,7641.32
prec_slice_mute,core_area_um2,26048.2
prec_slice_mute,die_area_um2,27490.1
prec_slice_mute,excepted_endpoints,4
prec_slice_mute,exceptions,8
prec_slice_mute,hold_slack_ns,0.00444
prec_slice_mute,max_delays_ns,1
prec_slice_mute,period_ns,1
prec_slice_mute,power_mw,162.392
prec_slice_mute,setup_slack_ns,0.002835
prec_slice_mute,start_nets_rerouted,571
prec_slice_mute,synth_cells,52186
prec_slice_mute,timed_endpoints,30720
prec_slice_mute,wire_length_um,400013
