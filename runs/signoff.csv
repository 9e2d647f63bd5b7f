name,figure,value
pvce,bench_lines_per_iteration,2.649
pvce,cell_area_um2,709489
pvce,core_area_um2,6.08759e+06
pvce,die_area_um2,6.19838e+06
pvce,excepted_endpoints,5976
pvce,exceptions,6
pvce,hold_slack_ns,0.048262
pvce,max_delays_ns,12
pvce,period_ns,12
pvce,power_mw,100.255
pvce,setup_slack_ns,0.108362
pvce,synth_cells,52143
pvce,timed_endpoints,49338
pvce,wire_length_um,3.93844e+06
