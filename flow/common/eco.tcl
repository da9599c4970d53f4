# ECO on a routed level: slew, capacitance and timing as the routed wires give them
#
# Reads the finished database of the base flow and writes 6_1_fill.odb and .sdc of the flow
# variant eco, from which the stock final report and GDS steps run (make part-eco, make top-eco).
# ECO_SLOW_LIBS and ECO_FAST_LIBS name each corner's Liberty, macros' views included, and
# ECO_LAYER_ADJUST the router's reserve of the level, as pairs of layer and adjustment.

set platform $::env(PLATFORM_DIR)
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)

# views
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

puts "before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $out/eco_before.rpt

# Cells and nets as routed, so that only what the repairs touch is rerouted
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  set routed_pins([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set routed_at([$inst getName]) [$inst getLocation]
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}

# repairs
set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $::env(ECO_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Only new and resized cells move: the others are locked while they are legalized, so that
# few routed nets lose their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists routed_master($name)]
      && $routed_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed or moved are removed and routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists routed_pins($name)] || $routed_pins($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![info exists routed_at([$inst getName])] || $routed_at([$inst getName]) ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1

# antennas
# Rerouted nets can break the antenna rule again (run r19: one clock-gate enable at a ratio of
# 200.9), so the router's antenna rounds follow, as in the base flow.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
puts "after the ECO, global-route parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
