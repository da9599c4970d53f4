# Clock pads on the routed trunk (ECO_PRE_REPAIR_TCL of the top's ECO stage)
#
# The trunk is balanced on placement parasitics (clock_trunk.tcl). Extracted, the partitions' registers
# came out 0.14 to 0.19 ns after the top's at both corners (run r26), about one pad more than the
# estimate had. ECO_CLOCK_PADS pads, which scripts/clock_pads.py chooses from the routed top's own
# clock_skew reports, go in front of the root of the centre's tree, so that only the top's own
# registers move.
set pads [expr {[info exists ::env(ECO_CLOCK_PADS)] ? $::env(ECO_CLOCK_PADS) : 0}]
puts "clock pads: $pads in front of the centre's tree"
if {$pads > 0} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_tree_root* [$inst getName]]} {
      lappend roots $inst
    }
  }
  if {[llength $roots] != 1} {
    error "clock pads: expected one root of the centre's tree, found [llength $roots]"
  }
  set root [lindex $roots 0]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$root getLocation] x y
  for {set pad 1} {$pad <= $pads} {incr pad} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [$root getName]/A] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] -buffer_name clk_eco_pad
  }
}
