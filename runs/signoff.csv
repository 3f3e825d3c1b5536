name,figure,value
rxeq,bench_sample_cycles,72
rxeq,cell_area_um2,945501
rxeq,core_area_um2,6.02967e+06
rxeq,die_area_um2,6.16325e+06
rxeq,excepted_endpoints,2584
rxeq,exceptions,15
rxeq,hold_slack_ns,0.104985
rxeq,max_delays_ns,12.5
rxeq,period_ns,12.5
rxeq,power_mw,143.028
rxeq,setup_slack_ns,0.362795
rxeq,synth_cells,61527
rxeq,timed_endpoints,67271
rxeq,wire_length_um,4.96943e+06
