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

# Rows of the group: the widest cells first, each into the narrowest row that its tied pins still fit,
# so that one tie cell in each row serves that row alone, no tie net crosses the group, and the group
# stays narrow. Run r34's first layout packed by pins alone; its rows were 13.9 to 29.3 um, and a group
# 29.3 um wide reaches one site into a fifth gcell.
proc spare_low_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && [$mterm getName] ni {CLK SCD SCE RESET_B}} {
      incr count
    }
  }
  return $count
}

set spare_entries {}
foreach entry $spare_masters {
  set master [lindex $entry 2]
  lappend spare_entries [list {*}$entry [spare_low_pins $master] [$master getWidth]]
}
set spare_entries [lsort -decreasing -integer -index 3 $spare_entries]
# lsort is stable, so the pin order holds within each width
set spare_entries [lsort -decreasing -integer -index 4 $spare_entries]
set row_pins [lrepeat $spare_rows 0]
set row_used [lrepeat $spare_rows 0]
set spare_slots {}
set tiehi_row ""
foreach entry $spare_entries {
  lassign $entry name k master pins width
  set row ""
  for {set r 0} {$r < $spare_rows} {incr r} {
    if {[lindex $row_pins $r] + $pins > $spare_tie_loads} {
      continue
    }
    if {$row eq "" || [lindex $row_used $r] < [lindex $row_used $row]
        || ([lindex $row_used $r] == [lindex $row_used $row] && [lindex $row_pins $r] < [lindex $row_pins $row])} {
      set row $r
    }
  }
  if {$row eq ""} {
    error "spares: no row of a group has room for the $pins tied pins of $name, at $spare_tie_loads a row"
  }
  lappend spare_slots [list $name $k $master $row [lindex $row_used $row]]
  lset row_pins $row [expr {[lindex $row_pins $row] + $pins}]
  lset row_used $row [expr {[lindex $row_used $row] + $width}]
  if {$tiehi_row eq "" && [$master findMTerm RESET_B] ne "NULL"} {
    set tiehi_row $row
  }
}
for {set row 0} {$row < $spare_rows} {incr row} {
  if {[lindex $row_pins $row] > $spare_tie_loads} {
    error "spares: row $row of a group has [lindex $row_pins $row] tied pins, over $spare_tie_loads"
  }
  lappend spare_slots [list tielo $row $tielo_master $row [lindex $row_used $row]]
  lset row_used $row [expr {[lindex $row_used $row] + [$tielo_master getWidth]}]
}
lappend spare_slots [list tiehi 0 $tiehi_master $tiehi_row [lindex $row_used $tiehi_row]]
lset row_used $tiehi_row [expr {[lindex $row_used $tiehi_row] + [$tiehi_master getWidth]}]
set spare_width [tcl::mathfunc::max {*}$row_used]

# Keep-outs: macros with their halos and hard blockages (spare_room.tcl); the places of a group also
# stay out of a band along the core edge for the pins
source [file join [file dirname [info script]] spare_room.tcl]
set core [$spare_block getCoreArea]
set row_height [[lindex [$spare_block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spare_height [expr {$spare_rows * $row_height}]
set keepouts [spare::keepouts $halo]

# Rows by their lower edge, for orientation
set spare_row_orient {}
foreach row [$spare_block getRows] {
  dict set spare_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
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

# Routing demand of the placed logic
# A group is wired through the gcells it touches, so among the places near a grid point it takes the
# one whose gcells carry the least routing. A global route of the cells as global placement left them
# gives the demand: its guides on Metal2 to Metal5 in each gcell, as the spare check counts them on
# the final route. In run r33's partition, with the grid alone, the row of groups along the channel's
# south edge reached into the phasor fence's first rows, the channel's most crowded band.
source $::env(FASTROUTE_TCL)
spare::route_demand $::env(RESULTS_DIR)/3_spares_place.guide
set spare_gcell [spare::gcell]
set die_x [[$spare_block getDieArea] xMin]

# Grid points, and the group's place near each
# A grid point whose own box, slid out of the edge band, is clear of every keep-out takes a group, as
# the spare plan counts them. It then offers the places within a quarter pitch of it (spare_room.tcl).
# The place of least cost wins, and of equal ones the nearest to the point.
set groups {}
set pitch [expr {int(round($spare_pitch * $spare_unit))}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set best {}
    foreach place [spare::places $x $y $spare_width $spare_rows $pitch $edge $keepouts] {
      lassign $place box off
      set candidate [list [spare::cost $box] $off $box]
      if {$best eq "" || [lindex $candidate 0] < [lindex $best 0]
          || ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
        set best $candidate
      }
    }
    if {$best ne ""} {
      lappend groups [list [lindex $best 2] $x $y]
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
foreach group $groups {
  lassign $group box grid_x grid_y
  set prefix [format "spare_%03d" $index]
  lassign $box x0 y0
  # the grid point, for spare_move.tcl
  odb::dbIntProperty_create $spare_block ${prefix}_grid_x $grid_x
  odb::dbIntProperty_create $spare_block ${prefix}_grid_y $grid_y
  set cells {}
  foreach slot $spare_slots {
    lassign $slot name k master row offset
    set inst [odb::dbInst_create $spare_block $master "${prefix}_${name}_$k"]
    set y [expr {$y0 + $row * $row_height}]
    $inst setOrient [dict get $spare_row_orient $y]
    $inst setLocation [expr {$x0 + $offset}] $y
    # Fixed from the start: left PLACED, the legalizations after global placement moved run r33's
    # spare cells up to 25 um out of their group into the crowded logic around it.
    $inst setPlacementStatus FIRM
    dict set cells $name,$k $inst
  }
  global_connect
  # the row ends that the group's shorter rows leave, up to the edge of its last gcell
  set gaps {}
  set gcell_end [expr {$die_x + ($x0 + $spare_width - $die_x + $spare_gcell - 1) / $spare_gcell * $spare_gcell}]
  for {set row 0} {$row < $spare_rows} {incr row} {
    if {$x0 + [lindex $row_used $row] < $gcell_end} {
      lappend gaps [list [expr {$x0 + [lindex $row_used $row]}] [expr {$y0 + $row * $row_height}] \
                      $gcell_end [expr {$y0 + ($row + 1) * $row_height}]]
    }
  }
  spare::room_block $index $box $gaps

  # Ties: gate inputs and flop data low on their row's tie, flop resets high
  set low_nets {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    set net [odb::dbNet_create $spare_block "${prefix}_low_$row"]
    [[dict get $cells tielo,$row] findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set high_net [odb::dbNet_create $spare_block "${prefix}_high"]
  [[dict get $cells tiehi,0] findITerm L_HI] connect $high_net
  foreach slot $spare_slots {
    lassign $slot name k master row
    set inst [dict get $cells $name,$k]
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
        default { $iterm connect [lindex $low_nets $row] }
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
