# Planted fault for make flat-sta-bad: functional constraints of ntff_top with a setup uncertainty
# that leaves no path in clk enough time
source constraints/ntff_top_func.sdc
set_clock_uncertainty -setup 9.9 [get_clocks clk]
