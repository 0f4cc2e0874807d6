name,figure,value
htf_slice,bench_event_cycles,477
htf_slice,bench_latency_cycles,776
htf_slice,cell_area_um2,4544.57
htf_slice,core_area_um2,16096
htf_slice,die_area_um2,16658.5
htf_slice,excepted_endpoints,0
htf_slice,exceptions,3
htf_slice,hold_slack_ns,0.01421
htf_slice,period_ns,0.943
htf_slice,power_mw,76.0741
htf_slice,setup_slack_ns,0.00918
htf_slice,synth_cells,25803
htf_slice,timed_endpoints,29539
htf_slice,wire_length_um,228016
htf_top,bench_event_cycles,477
htf_top,bench_latency_cycles,776
htf_top,cell_area_um2,4031.59
htf_top,core_area_um2,202685
htf_top,die_area_um2,204800
htf_top,excepted_endpoints,288
htf_top,exceptions,15
htf_top,hold_slack_ns,0.010403
htf_top,max_delays_ns,10.943
htf_top,period_ns,0.943
htf_top,power_mw,657.952
htf_top,setup_slack_ns,0.03565
htf_top,synth_cells,21166
htf_top,timed_endpoints,25889
htf_top,wire_length_um,331993
