# Flow constraints of ntff_part: scan_en, test_mode and mbist_en are left free so that the
# placer and the repairs see shift and BIST paths too.

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/ntff_part_ports.sdc
