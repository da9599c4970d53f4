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
detailed_placement
check_placement -verbose

# new tree and repair cells onto the grid
global_connect
