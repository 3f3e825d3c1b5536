name,figure,value
rxeq,bench_sample_cycles,72
rxeq,cell_area_um2,875325
rxeq,core_area_um2,6.02967e+06
rxeq,die_area_um2,6.16325e+06
rxeq,excepted_endpoints,2576
rxeq,exceptions,15
rxeq,hold_slack_ns,0.056498
rxeq,max_delays_ns,12.5
rxeq,period_ns,12.5
rxeq,power_mw,123.869
rxeq,setup_slack_ns,0.688275
rxeq,synth_cells,60426
rxeq,timed_endpoints,65950
rxeq,wire_length_um,4.75391e+06
