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
# wire values for the nets that the repairs add: the level's fitted ones where it has them
if {[info exists ::env(ECO_LAYER_RC)] && $::env(ECO_LAYER_RC) ne ""} {
  source $::env(ECO_LAYER_RC)
} else {
  source $platform/setRC.tcl
}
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
proc eco_snapshot {} {
  global routed_pins routed_at routed_master
  array unset routed_pins
  array unset routed_at
  array unset routed_master
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set routed_pins([$net getName]) [net_pins $net]
  }
  foreach inst [$block getInsts] {
    set routed_at([$inst getName]) [$inst getLocation]
    set routed_master([$inst getName]) [[$inst getMaster] getName]
  }
}
eco_snapshot

# the level's own edits, ahead of the repairs (ECO_PRE_REPAIR_TCL)
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  source $::env(ECO_PRE_REPAIR_TCL)
}

# repairs
set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $::env(ECO_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
# The routed parasitics are the flow's nominal extraction, and sign-off reads about 11% more at the
# slow corner. ECO_DESIGN_MARGIN covers that. In run r23 a margin of 20% changed 138 cells of a
# partition base with 277 sign-off slew misses, and the incremental global route of their 269 nets
# did not finish in 20 minutes; from run r25, with 11 misses on the base, the partition takes 20% too.
set design_margin [expr {[info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 10}]
repair_design -slew_margin $design_margin -cap_margin $design_margin

# Drivers still over a limit
# repair_design finds a violation on the routed parasitics but sizes and buffers on estimated
# Steiner wires, so a net that the router detoured stays as it was (run r21: u_front/u_face_avg/_0493_,
# an xnor2_1 driving 367 um of pins over a far longer route, left at 3.29 ns). Such a driver gets a
# buffer beside it that takes all of its loads; a driver over its capacitance limit hands its far
# half of the loads to a buffer at their centre.
proc eco_violators {} {
  set report [file join $::env(ECO_OUT) eco_violators.rpt]
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set drivers {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    # The report may print hierarchical names without their escapes.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set path [split $name /]
      set instance [string map {[ \\[ ] \\]} [join [lrange $path 0 end-1] /]]
      set pin [get_pins -quiet $instance/[lindex $path end]]
    }
    if {$pin eq ""} {
      puts "eco: no pin $name in the netlist"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] [get_full_name $net]
    }
  }
  close $stream
  return $drivers
}

proc eco_location {pins} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  set count 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {double($x) / $count / $unit}] [expr {double($y) / $count / $unit}]]
}

# Each driver over a limit gets a buffer. With split, its far half of the loads go to a buffer at their
# centre when it has more than two, and else a buffer beside it takes all of its loads; with both, a
# buffer beside it also takes what the split leaves it.
proc eco_buffer_drivers {{mode split}} {
  set eco_buffers 0
  dict for {driver net} [eco_violators] {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set source [eco_location [get_pins $driver]]
    if {$source eq ""} {
      puts "eco: no placed driver for $driver"
      continue
    }
    set far {}
    if {[llength $loads] > 2} {
      lassign $source x0 y0
      set ranked {}
      foreach load $loads {
        lassign [eco_location [list $load]] x y
        lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $load]
      }
      set ranked [lsort -real -index 0 $ranked]
      foreach item [lrange $ranked [expr {[llength $ranked] / 2}] end] {
        lappend far [lindex $item 1]
      }
    }
    if {[llength $far] > 0} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] -load_pins $far -location [eco_location $far] \
        -buffer_name eco_split -net_name eco_split
      incr eco_buffers
    }
    if {[llength $far] == 0 || $mode eq "both"} {
      set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] -load_pins $loads -location $source \
        -buffer_name eco_drive -net_name eco_drive
      incr eco_buffers
    }
  }
  return $eco_buffers
}
puts "buffers for drivers over a limit: [eco_buffer_drivers]"

# ECO_SETUP_MARGIN covers what the slow corner's maximum RC adds over the nominal extraction on the
# level's long paths.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0.05

# A buffer that the repairs put on a block's or an input port's net can take the gates away from
# their diode, so each place without one gets one (flow/common/diodes.tcl).
source [file join [file dirname [info script]] diodes.tcl]
ntff_diodes eco_diode

# Only new and resized cells move: the others are locked while they are legalized, so that
# few routed nets lose their wires.
proc eco_legalize {} {
  global routed_master
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Wires of nets whose pins changed or moved are removed and routed again.
proc eco_unroute_changed {} {
  global routed_pins routed_at
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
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
}

proc eco_antennas {} {
  # Rerouted nets can break the antenna rule again (run r19: one clock-gate enable at a ratio of
  # 200.9), so the router's antenna rounds follow, as in the base flow.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
  }
}

eco_legalize
eco_unroute_changed
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1

# antennas
eco_antennas

# A round on extracted wires (ECO_EXTRACTED_ROUND = 1)
# repair_design above sizes and buffers with no wire on the nets that it makes, since they have no
# routed parasitics yet (EST-0027), and legalising beside locked cells can move a new cell far. In
# run r29 it put a sg13g2_buf_1 on a phasor net; legalised 148 um away, it drove 0.13 pF at 0.84 ns
# against the 0.6 ns limit (8 pins in the final report). The routed result is extracted as the final
# report does, and each driver still over a limit, or over ECO_EXTRACTED_SLEW_NS on slew, gets a
# sg13g2_buf_8 beside it and, with more than two loads, one at the centre of its far half; only the
# changed nets are routed again.
if {[info exists ::env(ECO_EXTRACTED_ROUND)] && $::env(ECO_EXTRACTED_ROUND) == 1} {
  # Extraction leaves wires that the detailed router then rejects (DRT-1010, non-orthogonal wire),
  # so it runs in a session of its own on a copy of the database.
  write_db $out/eco_routed.odb
  set extract [open $out/eco_extract.tcl w]
  puts $extract "read_db $out/eco_routed.odb"
  puts $extract "define_process_corner -ext_model_index 0 X"
  puts $extract "extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)"
  puts $extract "write_spef $out/eco_extracted.spef"
  close $extract
  exec openroad -no_init -exit -threads [ord::thread_count] $out/eco_extract.tcl > $out/eco_extract.log 2>@1
  read_spef -corner slow $out/eco_extracted.spef
  read_spef -corner fast $out/eco_extracted.spef
  # the level's own limit, from its SDC, is set back after the round
  set sdc_stream [open $base/6_final.sdc]
  set design_slew [regexp -inline {set_max_transition\s+([-\d.]+)\s+\[current_design\]} [read $sdc_stream]]
  close $sdc_stream
  if {[info exists ::env(ECO_EXTRACTED_SLEW_NS)]} {
    if {[llength $design_slew] != 2} {
      error "ECO_EXTRACTED_SLEW_NS is set, but $base/6_final.sdc sets no max_transition on the design"
    }
    set_max_transition $::env(ECO_EXTRACTED_SLEW_NS) [current_design]
  }
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $out/eco_extracted.rpt
  eco_snapshot
  global_route -start_incremental
  # A split alone would leave a weak driver on the wire to the far half, and a buffer beside the
  # driver alone a long resistive wire to the far loads.
  set extracted_buffers [eco_buffer_drivers both]
  puts "extracted round: buffers for drivers over a limit: $extracted_buffers"
  incr extracted_buffers [ntff_diodes eco_diode]
  if {[info exists ::env(ECO_EXTRACTED_SLEW_NS)]} {
    set_max_transition [lindex $design_slew 1] [current_design]
  }
  if {$extracted_buffers > 0} {
    eco_legalize
    eco_unroute_changed
    global_route -end_incremental -congestion_report_file $out/eco_congestion_extracted.rpt
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
    eco_antennas
  } else {
    global_route -end_incremental
  }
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
