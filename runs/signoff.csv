name,figure,value
frontend,bench_k,8
frontend,bench_vector_cycles,8
frontend,cell_area_um2,10661.9
frontend,core_area_um2,41871.4
frontend,die_area_um2,42809.1
frontend,excepted_endpoints,0
frontend,exceptions,2
frontend,hold_slack_ns,0.006194
frontend,period_ns,0.925
frontend,power_mw,67.4239
frontend,setup_slack_ns,0.005718
frontend,synth_cells,64264
frontend,timed_endpoints,48692
frontend,wire_length_um,345572
frontend_b0-b0_d,b0_changed_cells,60
frontend_b0-b0_d,bench_k,8
frontend_b0-b0_d,bench_vector_cycles,8
frontend_b0-b0_d,cell_area_um2,10662
frontend_b0-b0_d,core_area_um2,41871.4
frontend_b0-b0_d,die_area_um2,42809.1
frontend_b0-b0_d,excepted_endpoints,0
frontend_b0-b0_d,exceptions,2
frontend_b0-b0_d,hold_slack_ns,0.005548
frontend_b0-b0_d,period_ns,0.889
frontend_b0-b0_d,power_mw,69.1343
frontend_b0-b0_d,setup_slack_ns,6.3e-05
frontend_b0-b0_d,synth_cells,64264
frontend_b0-b0_d,timed_endpoints,48692
frontend_b0-b0_d,wire_length_um,345582
lane,bench_k,8
lane,bench_lane_latency,81
lane,cell_area_um2,14985.6
lane,core_area_um2,35638.7
lane,die_area_um2,36458.9
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,-0.001255
lane,lane_latency_over_search,17
lane,period_ns,0.925
lane,power_mw,42.963
lane,setup_slack_ns,-0.062274
lane,synth_cells,96328
lane,timed_endpoints,53206
lane,wire_length_um,551962
ratline,bench_k,8
ratline,bench_vector_cycles,8
ratline,cell_area_um2,2374.75
ratline,core_area_um2,229268
ratline,die_area_um2,231399
ratline,excepted_endpoints,40
ratline,exceptions,7
ratline,hold_slack_ns,-0.034272
ratline,max_delays_ns,0.925
ratline,period_ns,0.925
ratline,power_mw,246.486
ratline,setup_slack_ns,-0.116948
ratline,synth_cells,7855
ratline,timed_endpoints,15580
ratline,vector_cycles_per_k,1
ratline,wire_length_um,512554
