name,figure,value
ntff_part,bench_readout_latency,9
ntff_part,bench_step_cycles,1019
ntff_part,cell_area_um2,582642
ntff_part,core_area_um2,1.9968e+06
ntff_part,die_area_um2,2.0112e+06
ntff_part,excepted_endpoints,16
ntff_part,exceptions,10
ntff_part,hold_slack_ns,0.025116
ntff_part,max_delays_ns,10
ntff_part,period_ns,10
ntff_part,power_mw,30.6129
ntff_part,setup_slack_ns,0.207653
ntff_part,synth_cells,23563
ntff_part,timed_endpoints,34860
ntff_part,wire_length_um,2.11939e+06
ntff_part_patch,bench_readout_latency,9
ntff_part_patch,bench_step_cycles,1019
ntff_part_patch,cell_area_um2,582642
ntff_part_patch,core_area_um2,1.9968e+06
ntff_part_patch,die_area_um2,2.0112e+06
ntff_part_patch,excepted_endpoints,16
ntff_part_patch,exceptions,10
ntff_part_patch,hold_slack_ns,0.025116
ntff_part_patch,max_delays_ns,10
ntff_part_patch,period_ns,10
ntff_part_patch,power_mw,30.6129
ntff_part_patch,setup_slack_ns,0.207662
ntff_part_patch,synth_cells,23563
ntff_part_patch,timed_endpoints,34852
ntff_part_patch,wire_length_um,2.11938e+06
ntff_top,bench_readout_latency,9
ntff_top,bench_step_cycles,1019
ntff_top,cell_area_um2,588272
ntff_top,core_area_um2,1.03101e+07
ntff_top,die_area_um2,1.03823e+07
ntff_top,excepted_endpoints,536
ntff_top,exceptions,15
ntff_top,hold_slack_ns,0.087966
ntff_top,max_delays_ns,10
ntff_top,period_ns,10
ntff_top,power_mw,159.314
ntff_top,setup_slack_ns,0.412404
ntff_top,synth_cells,21304
ntff_top,timed_endpoints,42481
ntff_top,wire_length_um,2.21438e+06
ntff_top_patch,bench_readout_latency,9
ntff_top_patch,bench_step_cycles,1019
ntff_top_patch,cell_area_um2,588272
ntff_top_patch,core_area_um2,1.03101e+07
ntff_top_patch,die_area_um2,1.03823e+07
ntff_top_patch,excepted_endpoints,536
ntff_top_patch,exceptions,15
ntff_top_patch,hold_slack_ns,0.087632
ntff_top_patch,max_delays_ns,10
ntff_top_patch,period_ns,10
ntff_top_patch,power_mw,159.314
ntff_top_patch,setup_slack_ns,0.412452
ntff_top_patch,synth_cells,21304
ntff_top_patch,timed_endpoints,42477
ntff_top_patch,wire_length_um,2.21441e+06
