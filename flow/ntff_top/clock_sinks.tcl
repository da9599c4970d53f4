# Register sinks left on branch nets of the clock tree
# The tree builder leaves a register or two straight on many of its last branch nets (clknet_7_*),
# beside the leaf buffers that those nets drive, and such a net runs up to 440 um from its buffer. In
# run r36 the clock pin of u_mbist_ctrl/u_march/captured[48], 320 um from its branch buffer and 21 um
# from a leaf buffer on the same branch, reached 166 ps of slew at the typical corner against the 150 ps
# limit; in run r35 the worst pin (145.0 ps) hung on such a net too. Each such sink moves onto the
# output of the nearest leaf buffer of its own branch that has room under the kit's fanout limit of 8
# and lies within ntff_sink_reach of it, or else onto a leaf buffer of its own (the tree's sg13g2_buf_16)
# placed beside it. The sink then has as many tree stages as the registers round it, and the branch net
# carries only tree cells. Clock gates and macros stay where the tree builder put them.
# $REPORTS_DIR/4_clock_sinks.rpt lists every sink that moved, with its distance from the branch buffer and
# from its new leaf. The new buffers are named ntff_sink_leaf_N in the sink's module, with a number added.

set ntff_sink_reach 100.0

# a buffer or inverter of the tree: its output drives a clock net with loads
proc ntff_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 1 }
    }
  }
  return 0
}

proc ntff_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc ntff_input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc ntff_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc ntff_distance_um {a b} {
  lassign [ntff_centre $a] ax ay
  lassign [ntff_centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ntff_move_clock_sinks {reach buffer report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set out [open $report w]
  puts $out [format "%-36s %-56s %9s %-28s %9s %s" net sink from_um leaf to_um result]
  # first the plan, with the leaves' loads counted as sinks are given to them
  set loads {}
  set moves {}
  set inserts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal]} {
        if {[ntff_tree_cell $inst]} {
          lappend leaves $inst
        } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
          # flops only: clock gates and macros keep their places in the tree
          lappend sinks $iterm
        }
      }
    }
    if {$driver eq "" || ![ntff_tree_cell $driver] || ![llength $leaves] || ![llength $sinks]} continue
    # only the branch nets whose tree cells all drive registers alone (the last branch level)
    set last 1
    foreach leaf $leaves {
      foreach load [[ntff_output_net $leaf] getITerms] {
        if {[$load isInputSignal] && [ntff_tree_cell [$load getInst]]} { set last 0 }
      }
    }
    if {!$last} continue
    foreach sink $sinks {
      set inst [$sink getInst]
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        set name [$leaf getName]
        if {![dict exists $loads $name]} {
          dict set loads $name [ntff_input_loads [ntff_output_net $leaf]]
        }
        if {[dict get $loads $name] >= 8} continue
        set distance [ntff_distance_um $leaf $inst]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set from [ntff_distance_um $driver $inst]
      set pin [$inst getName]/[[$sink getMTerm] getName]
      if {$best eq "" || $best_distance > $reach} {
        # no leaf of the branch with room within reach: a leaf buffer of its own, beside the sink
        lassign [ntff_centre $inst] x y
        lappend inserts [list [$net getName] $pin [expr {$x / $units}] [expr {$y / $units}]]
        puts $out [format "%-36s %-56s %9.1f %-28s %9s %s" [$net getName] [$inst getName] $from "(new) $buffer" - \
          "own leaf[expr {$best eq "" ? ", every leaf full" : [format ", nearest leaf with room %.1f um" $best_distance]}]"]
      } else {
        dict incr loads [$best getName]
        lappend moves [list [$net getName] $pin [[ntff_output_net $best] getName]]
        puts $out [format "%-36s %-56s %9.1f %-28s %9.1f %s" [$net getName] [$inst getName] $from \
          [$best getName] $best_distance moved]
      }
    }
  }
  # The resizer's insertions go first: it stops on parasitics that a changed connection left stale.
  set added 0
  foreach insert $inserts {
    lassign $insert net pin x y
    insert_buffer -buffer_cell $buffer -net $net -load_pins [list $pin] -location [list $x $y] \
      -buffer_name ntff_sink_leaf_$added
    incr added
  }
  foreach move $moves {
    lassign $move net pin target
    disconnect_pin $net [get_pins $pin]
    connect_pin $target [get_pins $pin]
  }
  set moved [llength $moves]
  if {$moved} {
    estimate_parasitics -placement
  }
  puts $out "moved onto a leaf $moved, given a leaf of their own $added"
  close $out
  puts "clock sinks on last branch nets: $moved moved onto a leaf, $added given a leaf of their own"
  return [expr {$moved + $added}]
}

ntff_move_clock_sinks $ntff_sink_reach sg13g2_buf_16 $::env(REPORTS_DIR)/4_clock_sinks.rpt
