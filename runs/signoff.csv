name,figure,value
htf_slice,bench_event_cycles,477
htf_slice,bench_latency_cycles,776
htf_slice,cell_area_um2,4654.75
htf_slice,core_area_um2,16096
htf_slice,die_area_um2,16658.5
htf_slice,excepted_endpoints,0
htf_slice,exceptions,4
htf_slice,hold_slack_ns,0.017723
htf_slice,period_ns,0.943
htf_slice,power_mw,76.0961
htf_slice,setup_slack_ns,0.020773
htf_slice,synth_cells,25803
htf_slice,timed_endpoints,24590
htf_slice,wire_length_um,225994
