# Flow constraints of ntff_part: scan_en, test_mode and mbist_en are left free so that the
# placer and the repairs see shift and BIST paths too.

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/ntff_part_ports.sdc

# reset
# The flow leaves test_mode free, so rst_n reaches every flop through the synchronizer's bypass.
# Sign-off times the reset in func and bist behind the synchronizer and holds it inactive in shift.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
