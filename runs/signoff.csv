name,figure,value
eeu,bench_latency_cycles,10
eeu,bench_line_end_latency_cycles,12
eeu,bench_pixels_per_clock,1.9991
eeu,cell_area_um2,833013
eeu,core_area_um2,6.05082e+06
eeu,die_area_um2,6.16179e+06
eeu,die_aspect,1.66451
eeu,excepted_endpoints,29052
eeu,exceptions,15
eeu,hold_slack_ns,0.062495
eeu,max_delays_ns,8.5
eeu,period_ns,8.51
eeu,power_mw,49.2476
eeu,setup_slack_ns,0.201505
eeu,synth_cells,23731
eeu,timed_endpoints,70550
eeu,wire_length_um,2.83928e+06
