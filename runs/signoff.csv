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
eeu_b-step1,bench_latency_cycles,10
eeu_b-step1,bench_line_end_latency_cycles,12
eeu_b-step1,bench_pixels_per_clock,1.9991
eeu_b-step1,cell_area_um2,833013
eeu_b-step1,core_area_um2,6.05082e+06
eeu_b-step1,die_area_um2,6.16179e+06
eeu_b-step1,die_aspect,1.66451
eeu_b-step1,excepted_endpoints,29052
eeu_b-step1,exceptions,15
eeu_b-step1,hold_slack_ns,0.062429
eeu_b-step1,max_delays_ns,8.5
eeu_b-step1,period_ns,8.51
eeu_b-step1,power_mw,49.2498
eeu_b-step1,setup_slack_ns,0.201506
eeu_b-step1,synth_cells,23743
eeu_b-step1,timed_endpoints,70550
eeu_b-step1,wire_length_um,2.84232e+06
eeu_b-step2,bench_latency_cycles,10
eeu_b-step2,bench_line_end_latency_cycles,12
eeu_b-step2,bench_pixels_per_clock,1.9991
eeu_b-step2,cell_area_um2,833013
eeu_b-step2,core_area_um2,6.05082e+06
eeu_b-step2,die_area_um2,6.16179e+06
eeu_b-step2,die_aspect,1.66451
eeu_b-step2,excepted_endpoints,29064
eeu_b-step2,exceptions,15
eeu_b-step2,hold_slack_ns,0.062431
eeu_b-step2,max_delays_ns,8.5
eeu_b-step2,period_ns,8.51
eeu_b-step2,power_mw,49.2574
eeu_b-step2,setup_slack_ns,0.074812
eeu_b-step2,synth_cells,23788
eeu_b-step2,timed_endpoints,70568
eeu_b-step2,wire_length_um,2.85083e+06
eeu_g125,bench_latency_cycles,10
eeu_g125,bench_line_end_latency_cycles,12
eeu_g125,bench_pixels_per_clock,1.9991
eeu_g125,cell_area_um2,845177
eeu_g125,core_area_um2,6.05082e+06
eeu_g125,die_area_um2,6.16179e+06
eeu_g125,die_aspect,1.66451
eeu_g125,excepted_endpoints,29072
eeu_g125,exceptions,15
eeu_g125,hold_slack_ns,0.071782
eeu_g125,max_delays_ns,8
eeu_g125,period_ns,8
eeu_g125,power_mw,53.6375
eeu_g125,setup_slack_ns,0.269857
eeu_g125,synth_cells,23788
eeu_g125,timed_endpoints,70593
eeu_g125,wire_length_um,2.79877e+06
