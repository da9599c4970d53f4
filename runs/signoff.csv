name,figure,value
ntff_part,bench_readout_latency,9
ntff_part,bench_step_cycles,1019
ntff_part,cell_area_um2,563547
ntff_part,core_area_um2,1.9968e+06
ntff_part,die_area_um2,2.0112e+06
ntff_part,excepted_endpoints,8056
ntff_part,exceptions,7
ntff_part,hold_slack_ns,0.048264
ntff_part,max_delays_ns,10
ntff_part,period_ns,10
ntff_part,power_mw,30.0673
ntff_part,setup_slack_ns,0.17398
ntff_part,synth_cells,23563
ntff_part,timed_endpoints,38880
ntff_part,wire_length_um,2.06106e+06
