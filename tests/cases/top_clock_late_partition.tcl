# Planted fault for scripts/clock_skew.tcl: a delay cell in front of u_part1's clock pin
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins u_part1/clk -buffer_name planted_clock_delay
