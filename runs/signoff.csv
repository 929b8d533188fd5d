name,figure,value
eeu,bench_latency_cycles,10
eeu,bench_line_end_latency_cycles,12
eeu,bench_pixels_per_clock,1.9991
eeu,cell_area_um2,855960
eeu,core_area_um2,6.05082e+06
eeu,die_area_um2,6.16179e+06
eeu,die_aspect,1.66451
eeu,excepted_endpoints,29422
eeu,exceptions,15
eeu,hold_slack_ns,0.063418
eeu,max_delays_ns,8.5
eeu,period_ns,8.51
eeu,power_mw,50.8885
eeu,setup_slack_ns,0.910809
eeu,synth_cells,24057
eeu,timed_endpoints,71615
eeu,wire_length_um,2.79579e+06
eeu_b-step1,bench_latency_cycles,10
eeu_b-step1,bench_line_end_latency_cycles,12
eeu_b-step1,bench_pixels_per_clock,1.9991
eeu_b-step1,cell_area_um2,855960
eeu_b-step1,core_area_um2,6.05082e+06
eeu_b-step1,die_area_um2,6.16179e+06
eeu_b-step1,die_aspect,1.66451
eeu_b-step1,excepted_endpoints,29422
eeu_b-step1,exceptions,15
eeu_b-step1,hold_slack_ns,0.063395
eeu_b-step1,max_delays_ns,8.5
eeu_b-step1,period_ns,8.51
eeu_b-step1,power_mw,50.893
eeu_b-step1,setup_slack_ns,0.910809
eeu_b-step1,synth_cells,23960
eeu_b-step1,timed_endpoints,71615
eeu_b-step1,wire_length_um,2.80042e+06
eeu_b-step2,bench_latency_cycles,10
eeu_b-step2,bench_line_end_latency_cycles,12
eeu_b-step2,bench_pixels_per_clock,1.9991
eeu_b-step2,cell_area_um2,855960
eeu_b-step2,core_area_um2,6.05082e+06
eeu_b-step2,die_area_um2,6.16179e+06
eeu_b-step2,die_aspect,1.66451
eeu_b-step2,excepted_endpoints,29434
eeu_b-step2,exceptions,15
eeu_b-step2,hold_slack_ns,0.065012
eeu_b-step2,max_delays_ns,8.5
eeu_b-step2,period_ns,8.51
eeu_b-step2,power_mw,50.8978
eeu_b-step2,setup_slack_ns,0.762808
eeu_b-step2,synth_cells,23963
eeu_b-step2,timed_endpoints,71633
eeu_b-step2,wire_length_um,2.80998e+06
eeu_g125,bench_latency_cycles,10
eeu_g125,bench_line_end_latency_cycles,12
eeu_g125,bench_pixels_per_clock,1.9991
eeu_g125,cell_area_um2,862230
eeu_g125,core_area_um2,6.05082e+06
eeu_g125,die_area_um2,6.16179e+06
eeu_g125,die_aspect,1.66451
eeu_g125,excepted_endpoints,29438
eeu_g125,exceptions,15
eeu_g125,hold_slack_ns,0.040367
eeu_g125,max_delays_ns,8
eeu_g125,period_ns,8
eeu_g125,power_mw,54.8415
eeu_g125,setup_slack_ns,0.363833
eeu_g125,synth_cells,23963
eeu_g125,timed_endpoints,71638
eeu_g125,wire_length_um,2.82248e+06
