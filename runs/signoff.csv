name,figure,value
rxeq,bench_sample_cycles,72
rxeq,cell_area_um2,935473
rxeq,core_area_um2,6.02967e+06
rxeq,die_area_um2,6.16325e+06
rxeq,excepted_endpoints,2580
rxeq,exceptions,15
rxeq,hold_slack_ns,0.077814
rxeq,max_delays_ns,12.5
rxeq,period_ns,12.5
rxeq,power_mw,141.174
rxeq,setup_slack_ns,0.536396
rxeq,synth_cells,60924
rxeq,timed_endpoints,67390
rxeq,wire_length_um,5.01159e+06
