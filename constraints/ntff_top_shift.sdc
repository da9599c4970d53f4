# ntff_top, scan shift mode

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# scan shift, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan shift enable
set_case_analysis 1 [get_ports scan_en]
# memory BIST off
set_case_analysis 0 [get_ports mbist_en]
# The tester holds both resets inactive while it shifts, since test_mode takes the synchronizers out
# of their paths.
set_case_analysis 1 [get_ports {rst_n presetn}]

# loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_apb [at_mean_arrival pclk]

set pclk_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[29]}]
set pclk_outputs [get_ports {apb_rdata* apb_ready apb_slverr scan_out[29]}]
set clk_inputs [delete_from_list [all_inputs] [concat [get_ports {clk pclk rst_n presetn}] $pclk_inputs]]
set clk_outputs [delete_from_list [all_outputs] $pclk_outputs]
set_input_delay {*}$outside -max 10.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 10.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs
set_input_delay {*}$outside_apb -max 10.0 $pclk_inputs
set_input_delay {*}$outside_apb -min 0.0 $pclk_inputs
set_output_delay {*}$outside_apb -max 10.0 $pclk_outputs
set_output_delay {*}$outside_apb -min 0.0 $pclk_outputs

# APB bridge crossing
# Address, data and result are held stable while the four-phase request is up, and each side samples the
# other's handshake through a two-flop synchronizer, so a path between the clocks only has to settle within
# 10 ns. The hold check means nothing between asynchronous clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
