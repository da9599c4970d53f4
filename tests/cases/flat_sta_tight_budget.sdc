# Planted fault for make flat-sta-bad: functional constraints of ntff_part with an update-link
# input budget of 0.1 ns, which no copy can keep
source constraints/ntff_part_func.sdc
set_input_delay -clock clk -max 0.1 [get_ports upd_*]
