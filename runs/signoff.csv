name,figure,value
ntff_part,bench_readout_latency,9
ntff_part,bench_step_cycles,1019
ntff_part,cell_area_um2,636212
ntff_part,core_area_um2,1.9968e+06
ntff_part,die_area_um2,2.0112e+06
ntff_part,excepted_endpoints,16
ntff_part,exceptions,10
ntff_part,hold_slack_ns,0.024808
ntff_part,max_delays_ns,10
ntff_part,period_ns,10
ntff_part,power_mw,32.2102
ntff_part,setup_slack_ns,0.150804
ntff_part,synth_cells,23563
ntff_part,timed_endpoints,35344
ntff_part,wire_length_um,2.20844e+06
ntff_top,bench_readout_latency,9
ntff_top,bench_step_cycles,1019
ntff_top,cell_area_um2,618297
ntff_top,core_area_um2,1.03101e+07
ntff_top,die_area_um2,1.03823e+07
ntff_top,excepted_endpoints,544
ntff_top,exceptions,15
ntff_top,hold_slack_ns,0.038478
ntff_top,max_delays_ns,10
ntff_top,period_ns,10
ntff_top,power_mw,168.197
ntff_top,setup_slack_ns,0.588181
ntff_top,synth_cells,21321
ntff_top,timed_endpoints,42829
ntff_top,wire_length_um,2.25677e+06
