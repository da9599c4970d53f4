# Functional mode of ntff_part

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan, test mode and memory BIST are all off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode mbist_en}]

source constraints/ntff_part_ports.sdc

# reset
# rst_n is asynchronous and released through the partition's synchronizer, with test_mode low.
# A bound keeps its spread to the synchronizer in check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# The release is synchronized, so the removal check at the first stage has no meaning.
set_false_path -hold -from [get_ports rst_n]
