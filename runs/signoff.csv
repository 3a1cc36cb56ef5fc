name,figure,value
frontend,bench_k,8
frontend,bench_vector_cycles,8
frontend,cell_area_um2,10265.9
frontend,core_area_um2,39865.7
frontend,die_area_um2,40766.1
frontend,excepted_endpoints,0
frontend,exceptions,2
frontend,hold_slack_ns,-0.0124
frontend,period_ns,0.925
frontend,power_mw,66.9543
frontend,setup_slack_ns,0.056895
frontend,synth_cells,63793
frontend,timed_endpoints,48692
frontend,wire_length_um,344090
