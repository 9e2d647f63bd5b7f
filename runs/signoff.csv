name,figure,value
pvce,bench_lines_per_iteration,1.995
pvce,cell_area_um2,672360
pvce,core_area_um2,5.69514e+06
pvce,die_area_um2,5.8026e+06
pvce,excepted_endpoints,6002
pvce,exceptions,6
pvce,hold_slack_ns,-0.070338
pvce,max_delays_ns,12
pvce,period_ns,12
pvce,power_mw,94.308
pvce,setup_slack_ns,-0.360885
pvce,synth_cells,51654
pvce,timed_endpoints,48471
pvce,wire_length_um,3.78291e+06
