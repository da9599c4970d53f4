# Clock entry buffer
# The tree builder puts its root at the middle of the sinks, 1.4 mm from the clk pin, and
# leaves that wire to the port's driver. A strong buffer at the pin drives it instead. It
# goes in after the tree, because the builder skips a clock net that has a buffer already.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm clk] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
set y [expr {[[$block getCoreArea] yMin] / double($unit) + 2.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -net clk -location [list $x $y] \
  -buffer_name clk_entry -net_name clk_entry

# Timing repair against the built tree
# Port budgets count from the mean clock arrival, so the SDC is read again now that the
# tree exists. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
read_sdc $::env(NTFF_PART_SDC)
estimate_parasitics -placement

# The tree builder moves clock gates to their registers, which leaves the gates' enable nets
# long (2.1 ns of slew after routing in run r09), so slew and wire length are repaired again.
repair_design -max_wire_length 600 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper

# Spare groups off crowded gcells, judged by a global route with the router's own layer adjustments
# (spare_move.tcl), ahead of the legalization. This stage has no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER.
set_routing_layers -signal Metal2-Metal5
source [file join [file dirname [info script]] layer_adjust.tcl]
source [file join [file dirname [info script]] .. common spare_move.tcl]
detailed_placement
check_placement -verbose

# new tree and repair cells onto the grid
global_connect

# No double-spacing rule on the phasor unit's gated clocks
# The tree builder gives the root nets of every gated tree its non-default rule (double spacing).
# The phasor unit's gated configuration and next-value clocks are small trees of five or six
# registers each, and 104 of the partition's 118 nets with the rule are theirs, all in the
# channel's north-east corner, where the partition routes hardest. From the CTS database of run
# r29's attempt d, without the rule on those nets: gcells over 90% of their tracks at the final
# global route 856 -> 564, slew pins through the global-route hook's rounds 66, 110, 72, 88, 79
# -> 53, 31, 20, 22, 10, and no GRT-0273 (rule dropped for congestion). Without the rule on any
# clock net the rounds diverged (setup -1.26 ns), so the main tree's nets keep it.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match *u_phasor* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "phasor clock nets without the non-default rule: $ndr_nets"
