# Spare groups moved off crowded gcells once the clock tree is built (the partition's POST_CTS_TCL)
#
# spares.tcl places each group where a global route of the globally placed cells shows the least
# demand. That route misses the scan chains, the repair buffers and the tree, which together add a
# third to the demand, so it foretells the final route poorly: on run r34's databases its demand
# matched the final global route's gcell by gcell with a correlation of 0.91, and read 0.51 to 0.62 in
# the three groups that the final route filled past 90%. A route of the database after the tree
# matched with 0.98 and read 0.92 to 1.07 there. So after the tree's timing repair, and before its
# legalization, each group whose box's busiest gcell is at SPARE_MOVE_ABOVE of its tracks or more
# takes the place of least cost near its grid point (spare_room.tcl), with its blockages, when that
# costs less than where it stands. The flops keep their clock and scan nets, and the legalization that
# follows moves the cells in the group's way. The caller sets the global route's layers and layer
# adjustments.

source [file join [file dirname [info script]] spare_room.tcl]

# After the tree stage's timing repair, a timing-driven global route stopped on an empty vector
# (vector::_M_range_check), so this one weighs no net by its slack.
spare::route_demand $::env(RESULTS_DIR)/4_spares_cts.guide -critical_nets_percentage 0
set moved [spare::move_groups box $::env(SPARE_MOVE_ABOVE) $::env(REPORTS_DIR)/4_spares_moved.rpt]
global_connect
puts "spare_move: $moved groups moved"
