# Functional mode of ntff_part

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan, test mode and memory BIST are all off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode mbist_en}]

source constraints/ntff_part_ports.sdc
