# Repairs on the final global routes (POST_GLOBAL_ROUTE_TCL)
#
# The stage repairs slew and capacitance once, and then its hold repair, power recovery and
# antenna repair reroute the nets that they touch, some of them round the channel's inner end.
# Each round here repairs what the last routes left and routes the changed nets again, until a
# round finds nothing to do. Sourced inside a procedure: shared names carry '::'.

proc ::ntff_drv_count {} {
  estimate_parasitics -global_routing
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Incremental reroutes that go on over a few full gcells
# A clean rebuild of run r29 stopped in the first repair_design here with GRT-0232: the resizer's
# own reroute of the nets that the stage's antenna repair had changed left three gcells one track
# over, among the phasor's gated clock nets. The detailed router clears overflow of that size, and
# sign-off judges its routes, so the router may go on over capacity from here, and each round
# counts what is left.
global_route -start_incremental -allow_congestion
global_route -end_incremental -allow_congestion

proc ::ntff_reroute {tag} {
  set report $::env(REPORTS_DIR)/congestion_post_global_route_$tag.rpt
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set overflow 0
  if {[file exists $report]} {
    set stream [open $report]
    set overflow [regexp -all -line {^violation type:} [read $stream]]
    close $stream
  }
  puts "post global route $tag: $overflow gcells over capacity"
}

set ::ntff_repair_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
lassign [::ntff_drv_count] slew cap
puts "post global route: $slew slew and $cap capacitance pins over their limits"
for {set round 1} {$round <= 3} {incr round} {
  set before [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental -allow_congestion
  repair_design {*}$::ntff_repair_args
  detailed_placement
  ::ntff_reroute round$round
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
  lassign [::ntff_drv_count] slew cap
  puts "post global route round $round: $added cells added; $slew slew and $cap capacitance pins over their limits"
  if {$added == 0} {
    break
  }
}

# Timing on the new routes: repaired once more where it misses, then slew as above.
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  puts "post global route: timing repair (setup [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3])"
  global_route -start_incremental -allow_congestion
  repair_timing_helper
  detailed_placement
  ::ntff_reroute timing
  global_route -start_incremental -allow_congestion
  repair_design {*}$::ntff_repair_args
  detailed_placement
  ::ntff_reroute after_timing
  lassign [::ntff_drv_count] slew cap
  puts "post global route after timing repair: $slew slew and $cap capacitance pins over their limits"
}

# Spare groups still in gcells over 90% of their tracks
# The move after the tree (flow/common/spare_move.tcl) reads a route of that stage's database, and the
# repairs and legalizations since can still fill a group's gcell: in the side run of that move, one
# partition group sat in a gcell at 96.4% here, by cells packed into the rows above it. So each group
# whose cells touch such a gcell on these routes moves to its place of least cost on them, the
# legalization makes room, and the changed nets are routed again, in two passes at most.
source [file join [file dirname [info script]] .. common spare_room.tcl]
for {set pass 1} {$pass <= 2} {incr pass} {
  spare::guide_demand $::env(RESULTS_DIR)/5_spares_grt.guide
  global_route -start_incremental -allow_congestion
  set moved [spare::move_groups cells 0.9 $::env(REPORTS_DIR)/5_spares_moved_$pass.rpt]
  puts "post global route spares pass $pass: $moved groups moved"
  if {$moved > 0} {
    detailed_placement
    global_connect
  }
  ::ntff_reroute spares$pass
  if {$moved == 0} {
    break
  }
}

# Antennas on the new wires are left to the repair after detailed routing. In the clean rebuild of
# run r29 a repair here, with the router allowed over capacity, stalled for over ten minutes
# rerouting the diodes' nets among the phasor's gated clocks.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
