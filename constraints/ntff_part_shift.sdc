# Scan shift mode of ntff_part

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift holds scan_en and test_mode high (clock gates open, reset synchronizer bypassed) and BIST off.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# BIST is off during shift.
set_case_analysis 0 [get_ports mbist_en]
# The tester holds rst_n inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]

source constraints/ntff_part_ports.sdc

# scan ports
# Shift runs at 40 ns, so a chain's wire through the top may take up to 16 ns on either side of
# the partition, and the link ports keep their functional budgets.
set scan_inputs [get_ports {scan_in* ft_scan_in* ret_scan_in*}]
set scan_outputs [get_ports {scan_out* ft_scan_out* ret_scan_out*}]
set_input_delay {*}$outside -max 16.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 16.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
