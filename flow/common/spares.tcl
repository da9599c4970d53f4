# Spare cell groups on a regular grid, after global placement

# Each group can build a small state change: a next-state term, a compare bit, a select or a reset
# fix. Gate inputs and flop data are tied low, flop resets high, and outputs stay open.
set spare_mix {
  inv_2 2 nand2_2 2 nor2_2 2 a21oi_2 1 o21ai_1 1 mux2_2 1 xor2_1 1 buf_4 2 sdfrbpq_1 2
}
set spare_rows 4
set spare_tie_loads 7
set spare_pitch $::env(SPARE_PITCH)
set spare_edge $::env(SPARE_EDGE)
set spare_halo $::env(SPARE_HALO)

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_unit [$spare_block getDbUnitsPerMicron]
set halo [expr {int(round($spare_halo * $spare_unit))}]
set edge [expr {int(round($spare_edge * $spare_unit))}]

# Masters
set spare_masters {}
foreach {name count} $spare_mix {
  set master [$spare_db findMaster sg13g2_$name]
  if {$master eq "NULL"} {
    error "spares: no master sg13g2_$name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend spare_masters [list $name $k $master]
  }
}
set tielo_master [$spare_db findMaster sg13g2_tielo]
set tiehi_master [$spare_db findMaster sg13g2_tiehi]

# Rows of the group: widest cells first, each into the emptiest row
set spare_width 0
set spare_row_used [lrepeat $spare_rows 0]
set spare_slots {}
set spare_low_pins 0
foreach entry [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $spare_masters] {
  set master [lindex $entry 2]
  set row 0
  for {set r 1} {$r < $spare_rows} {incr r} {
    if {[lindex $spare_row_used $r] < [lindex $spare_row_used $row]} {
      set row $r
    }
  }
  lappend spare_slots [list {*}$entry $row [lindex $spare_row_used $row]]
  lset spare_row_used $row [expr {[lindex $spare_row_used $row] + [$master getWidth]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && [$mterm getName] ni {CLK SCD SCE RESET_B}} {
      incr spare_low_pins
    }
  }
}
set tielo_count [expr {($spare_low_pins + $spare_tie_loads - 1) / $spare_tie_loads}]
for {set k 0} {$k < $tielo_count} {incr k} {
  set row [expr {$k % $spare_rows}]
  lappend spare_slots [list tielo $k $tielo_master $row [lindex $spare_row_used $row]]
  lset spare_row_used $row [expr {[lindex $spare_row_used $row] + [$tielo_master getWidth]}]
}
set row [expr {$tielo_count % $spare_rows}]
lappend spare_slots [list tiehi 0 $tiehi_master $row [lindex $spare_row_used $row]]
lset spare_row_used $row [expr {[lindex $spare_row_used $row] + [$tiehi_master getWidth]}]
set spare_width [tcl::mathfunc::max {*}$spare_row_used]

# Keep-outs: macros with their halos, hard blockages, and a band along the core edge for the pins
set core [$spare_block getCoreArea]
set row_height [[lindex [$spare_block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spare_height [expr {$spare_rows * $row_height}]
set keepouts {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set inner [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
             [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]

# Rows by their lower edge, for orientation
set spare_row_orient {}
foreach row [$spare_block getRows] {
  dict set spare_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]

# Clock root: the net that clocks the most flops directly
set clock_counts {}
foreach inst [$spare_block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net ne "NULL"} {
    dict incr clock_counts [$net getName]
  }
}
set spare_clock ""
dict for {name count} $clock_counts {
  if {$spare_clock eq "" || $count > [dict get $clock_counts $spare_clock]} {
    set spare_clock $name
  }
}
set spare_clock_net [$spare_block findNet $spare_clock]

# Grid points whose group box stays clear of every keep-out
set groups {}
set pitch [expr {int(round($spare_pitch * $spare_unit))}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set row_index [expr {int(round(($y - $spare_height / 2.0 - [$core yMin]) / double($row_height)))}]
    set y0 [expr {[$core yMin] + $row_index * $row_height}]
    set x0 [expr {[$core xMin] + ($x - $spare_width / 2 - [$core xMin]) / $site_width * $site_width}]
    set box [list $x0 $y0 [expr {$x0 + $spare_width}] [expr {$y0 + $spare_height}]]
    if {[lindex $box 0] < [lindex $inner 0] || [lindex $box 1] < [lindex $inner 1]
        || [lindex $box 2] > [lindex $inner 2] || [lindex $box 3] > [lindex $inner 3]} {
      continue
    }
    set clear 1
    foreach keepout $keepouts {
      if {[lindex $box 0] < [lindex $keepout 2] && [lindex $keepout 0] < [lindex $box 2]
          && [lindex $box 1] < [lindex $keepout 3] && [lindex $keepout 1] < [lindex $box 3]} {
        set clear 0
        break
      }
    }
    if {$clear && [dict exists $spare_row_orient $y0]
        && [dict exists $spare_row_orient [expr {$y0 + ($spare_rows - 1) * $row_height}]]} {
      lappend groups $box
    }
  }
}
if {[llength $groups] == 0} {
  error "spares: no grid point clear of the keep-outs at a pitch of $spare_pitch um"
}

# Groups
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
puts $report [format "%-10s %10s %10s" group x_um y_um]
set index 0
foreach box $groups {
  set prefix [format "spare_%03d" $index]
  lassign $box x0 y0
  set cells {}
  foreach slot $spare_slots {
    lassign $slot name k master row offset
    set inst [odb::dbInst_create $spare_block $master "${prefix}_${name}_$k"]
    set y [expr {$y0 + $row * $row_height}]
    $inst setOrient [dict get $spare_row_orient $y]
    $inst setLocation [expr {$x0 + $offset}] $y
    $inst setPlacementStatus PLACED
    dict set cells $name,$k $inst
  }
  global_connect

  # Ties: gate inputs and flop data low, flop resets high
  set low_nets {}
  for {set k 0} {$k < $tielo_count} {incr k} {
    set net [odb::dbNet_create $spare_block "${prefix}_low_$k"]
    [[dict get $cells tielo,$k] findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set high_net [odb::dbNet_create $spare_block "${prefix}_high"]
  [[dict get $cells tiehi,0] findITerm L_HI] connect $high_net
  set pin_index 0
  dict for {key inst} $cells {
    set name [lindex [split $key ,] 0]
    if {$name in {tielo tiehi}} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $spare_clock_net }
        RESET_B { $iterm connect $high_net }
        SCD - SCE {}
        default {
          $iterm connect [lindex $low_nets [expr {$pin_index / $spare_tie_loads}]]
          incr pin_index
        }
      }
    }
    # The tree builder stops on a flop that cannot be touched, so only the gates are held.
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $low_nets [list $high_net]] {
    $net setDoNotTouch 1
  }
  puts $report [format "%-10s %10.2f %10.2f" $prefix [expr {($x0 + $spare_width / 2.0) / $spare_unit}] \
                  [expr {($y0 + $spare_height / 2.0) / $spare_unit}]]
  incr index
}
close $report
puts "spares: $index groups at a pitch of $spare_pitch um, [llength $spare_slots] cells each, flops on $spare_clock"
