name,figure,value
pvce,bench_lines_per_iteration,1.995
pvce,cell_area_um2,684663
pvce,core_area_um2,6.08759e+06
pvce,die_area_um2,6.19838e+06
pvce,excepted_endpoints,5936
pvce,exceptions,6
pvce,hold_slack_ns,0.056511
pvce,max_delays_ns,12
pvce,period_ns,12
pvce,power_mw,97.6249
pvce,setup_slack_ns,1.56791
pvce,synth_cells,51654
pvce,timed_endpoints,49262
pvce,wire_length_um,3.81089e+06
