# Port budgets of ntff_part, shared by every mode

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# electrical limits
# The SRAM inputs allow 0.6 ns of slew at the slow corner, and the same limit everywhere
# keeps the repairs from building long trees of the smallest buffer.
set_max_transition 0.6 [current_design]

# loads and drivers
# Every link pin faces the matching pin of the top or of a neighbour copy across a channel
# of at most 40 um, so the load is one port buffer plus that wire.
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# registered links in
# Arrival at the pin, counted from the mean clock arrival: the driving register and up to
# 1.7 mm of wire through an inner copy or the top. Each side of a link keeps 0.1 ns back for
# the 5% OCV on the clock paths that two copies do not share.
set link_inputs [get_ports {upd_* step_cmd cfg_* scale bist_start
  ft_upd_* ft_step_cmd ft_rdq_* ft_cfg_* ft_scale ft_bist_start
  far_rsp_* far_ovf far_bist_done far_bist_fail}]
set_input_delay {*}$outside -max 4.1 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

# readout requests
# rdq_* has no input register: it runs to the lane's SRAM address register, up to 1.3 mm
# from the pin, so it gets one more nanosecond inside.
set_input_delay {*}$outside -max 3.1 [get_ports rdq_*]
set_input_delay {*}$outside -min 0.0 [get_ports rdq_*]

# registered links out
# Time the receiver needs ahead of its edge: its own 5.6 ns from the pin, 0.3 ns of channel
# and 0.1 ns of OCV, which leaves 3.6 ns from the register to this pin.
set link_outputs [get_ports {rsp_* ovf bist_done bist_fail
  ft_rsp_* ft_ovf ft_bist_done ft_bist_fail
  far_upd_* far_step_cmd far_cfg_* far_scale far_bist_start}]
set_output_delay {*}$outside -max 6.1 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Hold of the responses and BIST results. The top's readout and BIST registers sit later in the
# clock than the partition's reference register since its trunk is padded to the partitions'
# insertion delay (runs r26 and r28), and the skew differs by corner: flat timing of runs r27 and r28
# needs rsp_data to hold 0.352 ns past the reference edge at the slow corner and 0.141 ns at the fast
# one (ovf 0.341 and 0.137, bist_fail 0.337 and 0.136), while the partition gives at least 0.748 and
# 0.297 ns (rsp_data[57], run r27). No one figure lies between both corners, so sign-off's slow corner
# (SIGNOFF_CORNER) takes a budget of 0.40 ns, and its other corners and the flow 0.27 ns for rsp_* and
# ovf and 0.25 ns for bist_done and bist_fail, the 0.05 ns hold uncertainty included. make flat-sta
# reads the same budgets by corner.
if {[info exists ::env(SIGNOFF_CORNER)] && [string match slow* $::env(SIGNOFF_CORNER)]} {
  set_output_delay {*}$outside -min -0.35 [get_ports {rsp_* ovf bist_done bist_fail}]
} else {
  set_output_delay {*}$outside -min -0.22 [get_ports {rsp_* ovf}]
  set_output_delay {*}$outside -min -0.20 [get_ports {bist_done bist_fail}]
}

# The far banks' responses leave the inner copy on ft_rsp_* and cross the top's centre to the
# readout's output register (review case 26), which needs them 3.567 ns after the reference edge at
# the slow corner (run r28). The feedthrough register drives them 2.05 ns after its edge (run r27), so
# they get 3.1 ns.
set_output_delay {*}$outside -max 6.6 [get_ports ft_rsp_*]

# The neighbour copy's link registers sit up to 0.15 ns of clock later than this one's, so the
# onward responses hold 0.1 ns past the edge.
set_output_delay {*}$outside -min -0.1 [get_ports {ft_rsp_* ft_ovf}]

# The outer copy's rdq_* inputs take 3.1 ns, so its receiver needs 7.1 ns.
set_output_delay {*}$outside -max 7.1 [get_ports far_rdq_*]
set_output_delay {*}$outside -min 0.0 [get_ports far_rdq_*]

# test controls
set test_inputs [get_ports {scan_en test_mode mbist_en}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# scan at the functional period
# Shift mode gives the scan ports budgets of its own. In func and bist, scan_en is 0 and no scan
# data is captured, but the flops' scan-data checks are still timed at 10 ns. The chains run
# through the top from copy to copy on wires of up to 7.9 mm: the top delivers ft_scan_in by 6.5 ns,
# the inner copy passes it on ft_scan_out to the outer copy's scan_in, and the outer copy's scan_out
# comes back on the inner copy's ret_scan_in and leaves on ret_scan_out for the top's scan_out port.
# Where one copy's output meets a neighbour's input, the output's budget leaves the input's 0.1 ns
# for the wire across the channel and the OCV of the two copies' clocks (scan_in 7.75 ns after
# ft_scan_out's 7.65, ret_scan_in 2.0 ns after scan_out's 1.8), so each copy's check at that pin
# holds when both copies keep their own budgets. Run r35's flat timing found ft_scan_out at 7.844 ns
# against the 7.85 ns that an output delay of 1.85 ns gave, since scan_in then allowed only 7.5 ns and
# the outer copy's first flop sits behind a 0.98 ns hold delay cell. With ft_scan_in at 6.7 ns the
# feedthrough kept 0.95 ns and met it by 19 ps at sign-off (run r36, 0.93 ns), while the top, held to its
# share in its flow, delivered ft_scan_in 0.55 ns early, so the top gives 0.2 ns of it back. The split
# inside (slow corner, runs r35 and r36): scan_in to its first flop 1.67 to 1.80 ns of 1.95, the
# feedthrough 0.85 to 0.93 ns of 1.15, the last flop to scan_out 1.1 to 1.2 ns of 1.8, and ret_scan_in to
# ret_scan_out 1.0 ns of 1.2.
set_input_delay {*}$outside -max 7.75 [get_ports scan_in]
set_output_delay {*}$outside -max 7.9 [get_ports scan_out]
set_input_delay {*}$outside -max 6.5 [get_ports ft_scan_in]
set_output_delay {*}$outside -max 2.05 [get_ports ft_scan_out]
set_input_delay {*}$outside -max 2.0 [get_ports ret_scan_in]
set_output_delay {*}$outside -max 6.5 [get_ports ret_scan_out]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in ft_scan_in ret_scan_in}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out ft_scan_out ret_scan_out}]
