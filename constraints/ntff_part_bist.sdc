# Memory BIST mode of ntff_part

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# BIST drives the SRAMs through their BIST ports with scan and test mode off.
set_case_analysis 1 [get_ports mbist_en]
# Scan and test mode are off during BIST.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/ntff_part_ports.sdc
