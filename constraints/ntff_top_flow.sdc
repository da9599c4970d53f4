# ntff_top constraints at the functional periods, shared by the flow and the func and bist modes

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# The flow leaves test_mode, scan_en and mbist_en free so that shift and BIST paths get repaired too.
# A mode file lists the values that it holds in ntff_case before it sources this file.
if {[info exists ::ntff_case]} {
  foreach {port value} $::ntff_case {
    # static test control, held by the mode
    set_case_analysis $value [get_ports $port]
  }
}

# loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_apb [at_mean_arrival pclk]

# face samples
set_input_delay {*}$outside -max 4.0 [get_ports {fs_valid fs_data* fs_face* fs_sof}]
set_input_delay {*}$outside -min 0.0 [get_ports {fs_valid fs_data* fs_face* fs_sof}]
set_output_delay {*}$outside -max 4.0 [get_ports fs_ready]
set_output_delay {*}$outside -min 0.0 [get_ports fs_ready]

# readout
set_input_delay {*}$outside -max 5.0 [get_ports {rd_req_valid rd_req_addr* rd_req_clear rd_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {rd_req_valid rd_req_addr* rd_req_clear rd_ready}]
set_output_delay {*}$outside -max 5.0 [get_ports {rd_req_ready rd_valid rd_data* rd_addr*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rd_req_ready rd_valid rd_data* rd_addr*}]

# APB
set_input_delay {*}$outside_apb -max 10.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$outside_apb -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_output_delay {*}$outside_apb -max 10.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$outside_apb -min 0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# interrupt, BIST and scan
# These are registered on both sides and meet logic of the chip's own clock domain, so we give each
# side half a period.
set clk_inputs [get_ports {mbist_start scan_in[*]}]
set clk_inputs [delete_from_list $clk_inputs [get_ports {scan_in[29]}]]
set clk_outputs [delete_from_list [get_ports {irq mbist_done mbist_fail scan_out[*]}] [get_ports {scan_out[29]}]]
set_input_delay {*}$outside -max 5.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 5.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# static test controls
# Every mode holds test_mode, scan_en and mbist_en by case analysis. The flow leaves them free so that the
# shift paths get hold repair, but their setup paths exist in no mode, so there they get no outside delay
# and are kept from reaching across to pclk, where the crossing bound would leave them no time.
set static_controls [get_ports {test_mode scan_en mbist_en}]
if {[info exists ::ntff_case]} {
  set_input_delay {*}$outside -max 5.0 $static_controls
} else {
  set_input_delay {*}$outside -max 0.0 $static_controls
  # static controls, no path to pclk in any mode
  set_false_path -setup -from $static_controls -to [get_clocks pclk]
}
set_input_delay {*}$outside -min 0.0 $static_controls

# chain 29 is on pclk
set_input_delay {*}$outside_apb -max 10.0 [get_ports {scan_in[29]}]
set_input_delay {*}$outside_apb -min 0.0 [get_ports {scan_in[29]}]
set_output_delay {*}$outside_apb -max 10.0 [get_ports {scan_out[29]}]
set_output_delay {*}$outside_apb -min 0.0 [get_ports {scan_out[29]}]

# APB bridge crossing
# Address, data and result are held stable while the four-phase request is up, and each side samples the
# other's handshake through a two-flop synchronizer, so a path between the clocks only has to settle within
# a clk period. The hold check means nothing between asynchronous clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
# Both resets are asserted at any time and released through synchronizers in each domain (and in each
# partition), so they have no input delay. We bound their spread across the block to a clk period and
# skip the removal check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# partition budgets (the flow alone)
# The top times each partition by its Liberty view, whose arcs carry the copy's actual delays, not its
# budgets, so the top's repairs could use more than the top's share at a partition pin: run r35's flat
# timing found ft_rsp_data at u_part1 leaving the partition 3.037 ns after the reference edge where its
# budget is 3.1 ns, and ft_scan_in reaching u_part2 at 6.695 ns of 6.7. In the flow each budgeted
# partition output starts at its budget from the top's mean clock arrival (period, less setup
# uncertainty, less the output delay of constraints/ntff_part_ports.sdc), and each budgeted input ends
# there (period, less setup uncertainty, less its input delay), so every repair holds the top's side to
# its share. From one copy's budget straight into a neighbour's, only the difference of the two budgets
# is left for the wire across the channel (0.1 ns from ft_scan_out to scan_in, 0.2 ns from scan_out to
# ret_scan_in, 0.5 ns on the links), which the repairs can't widen and leave as it is. The static test
# controls and the reset are left out, as they have no budgeted path. The modes leave all of this out;
# make flat-sta judges the budgets there.
if {![info exists ::ntff_case]} {
  set part_setup_uncertainty 0.3
  foreach {ports budget} {
    {rsp_* ovf bist_done bist_fail ft_ovf ft_bist_done ft_bist_fail far_upd_* far_step_cmd far_cfg_* far_scale far_bist_start} 3.6
    {ft_rsp_*} 3.1
    {far_rdq_*} 2.6
    {scan_out*} 1.8
    {ft_scan_out*} 7.65
    {ret_scan_out*} 3.2
  } {
    set pins {}
    foreach part {u_part0 u_part1 u_part2 u_part3} {
      foreach port $ports {
        set pins [concat $pins [get_pins -quiet $part/$port]]
      }
    }
    if {[llength $pins]} {
      set_input_delay {*}$outside -max $budget $pins
    }
  }
  foreach {ports budget} {
    {upd_* step_cmd cfg_* scale bist_start ft_upd_* ft_step_cmd ft_rdq_* ft_cfg_* ft_scale ft_bist_start
     far_rsp_* far_ovf far_bist_done far_bist_fail} 4.1
    {rdq_*} 3.1
    {scan_in*} 7.75
    {ft_scan_in*} 6.5
    {ret_scan_in*} 2.0
  } {
    set pins {}
    foreach part {u_part0 u_part1 u_part2 u_part3} {
      foreach port $ports {
        set pins [concat $pins [get_pins -quiet $part/$port]]
      }
    }
    if {[llength $pins]} {
      set_output_delay {*}$outside -max [expr {10.0 - $part_setup_uncertainty - $budget}] $pins
    }
  }
}
