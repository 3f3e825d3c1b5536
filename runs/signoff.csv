name,figure,value
rxeq,bench_sample_cycles,72
rxeq,cell_area_um2,945019
rxeq,core_area_um2,6.02967e+06
rxeq,die_area_um2,6.16325e+06
rxeq,excepted_endpoints,2580
rxeq,exceptions,15
rxeq,hold_slack_ns,0.079234
rxeq,max_delays_ns,12.5
rxeq,period_ns,12.5
rxeq,power_mw,143.068
rxeq,setup_slack_ns,0.387352
rxeq,synth_cells,61527
rxeq,timed_endpoints,67269
rxeq,wire_length_um,4.97667e+06
