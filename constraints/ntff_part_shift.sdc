# Scan shift mode of ntff_part

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift holds scan_en and test_mode high (clock gates open, reset synchronizer bypassed) and BIST off.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# BIST is off during shift.
set_case_analysis 0 [get_ports mbist_en]

source constraints/ntff_part_ports.sdc
