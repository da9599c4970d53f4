# Spare groups' routing room: the demand map, the places a group may take, and the blockages round it
#
# Sourced by spares.tcl, which puts the groups in after global placement, and by spare_move.tcl, which
# moves the partition's groups off crowded gcells once the clock tree is built.
#
# An ECO wires a spare through the gcells over its group. In run r33 other cells sat in the free ends
# of a group's shorter rows, inside its box, and their local wires filled the group's gcells. Those row
# ends are blocked with hard placement blockages, marked with the property spare_room (the group's
# index plus one), and with SPARE_ROOM_GCELLS = 1 also the rest of every gcell that the group touches,
# so that no other cell shares them. The blockages hold through the legalizations of placement, the
# tree and global routing; pre_fillcell.tcl takes them off, so that the filler cells close the rows.
#
# The gcell blockages cost each group about two rows of its width. At the top, where the logic is
# sparse, they left the gcells over 90% at global route near unchanged (57 against 48). In the
# partition's channel they raised them from 242 to 352 in a side run, past the bar of 282, so the
# partition blocks the row ends alone and relies on the choice of each group's place.
#
# SPARE_GCELL is the global router's gcell edge in um (15 Metal2 tracks of 0.48 um at both levels), on
# a grid from the die's origin, as the spare check reads it from the route guides.

namespace eval spare {
  # routing demand of each gcell, "column,row" -> guides on Metal2 to Metal5
  variable demand
  array set demand {}
  # guides that fill a gcell: its tracks on Metal2 to Metal5, as the spare check counts them
  variable capacity 0
}

proc spare::gcell {} {
  set block [ord::get_db_block]
  return [expr {int(round($::env(SPARE_GCELL) * [$block getDbUnitsPerMicron]))}]
}

# Global route of the cells as they stand, read back as guides per gcell; options go to global_route
proc spare::route_demand {guide args} {
  global_route -allow_congestion {*}$args
  guide_demand $guide
  grt::clear_route_guides
}

# The routes that the global router holds, as guides per gcell
proc spare::guide_demand {guide} {
  variable demand
  variable capacity
  set block [ord::get_db_block]
  set gcell [gcell]
  set die [$block getDieArea]
  set die_x [$die xMin]
  set die_y [$die yMin]
  set tech [[ord::get_db] getTech]
  set capacity 0.0
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set capacity [expr {$capacity + double($gcell) / [[$tech findLayer $layer] getPitch]}]
  }
  write_guides $guide
  array unset demand
  set stream [open $guide]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 5 || [lindex $line 4] ni {Metal2 Metal3 Metal4 Metal5}} {
      continue
    }
    lassign $line gx0 gy0 gx1 gy1
    set row1 [expr {($gy1 - 1 - $die_y) / $gcell}]
    set column1 [expr {($gx1 - 1 - $die_x) / $gcell}]
    for {set row [expr {($gy0 - $die_y) / $gcell}]} {$row <= $row1} {incr row} {
      for {set column [expr {($gx0 - $die_x) / $gcell}]} {$column <= $column1} {incr column} {
        if {[info exists demand($column,$row)]} {
          incr demand($column,$row)
        } else {
          set demand($column,$row) 1
        }
      }
    }
  }
  close $stream
  file delete $guide
}

# Share of the tracks used in the busiest gcell that a box touches, or that a ring of gcells round it
# touches
proc spare::box_usage {box {ring 0}} {
  variable demand
  variable capacity
  set block [ord::get_db_block]
  set gcell [gcell]
  set die [$block getDieArea]
  lassign $box x0 y0 x1 y1
  set peak 0
  set row1 [expr {($y1 - 1 - [$die yMin]) / $gcell + $ring}]
  set column1 [expr {($x1 - 1 - [$die xMin]) / $gcell + $ring}]
  for {set row [expr {($y0 - [$die yMin]) / $gcell - $ring}]} {$row <= $row1} {incr row} {
    for {set column [expr {($x0 - [$die xMin]) / $gcell - $ring}]} {$column <= $column1} {incr column} {
      if {[info exists demand($column,$row)] && $demand($column,$row) > $peak} {
        set peak $demand($column,$row)
      }
    }
  }
  return [expr {$peak / $capacity}]
}

# A place's cost: the busiest gcell under the group, or the busiest round it less 0.1, whichever is
# more. A crowded ring brings its through wires into the group's gcells: from run r34's database
# after the tree, this choice moved its three groups in gcells over 90% to places of 73 to 79% at the
# final global route, and the group's own gcells alone to places of up to 89%. A box that spans a
# fourth gcell upright touches one by a row at its foot or head and costs more than any that does not.
proc spare::cost {box} {
  set gcell [gcell]
  set die [[ord::get_db_block] getDieArea]
  lassign $box x0 y0 x1 y1
  set tall [expr {(($y0 - [$die yMin]) % $gcell + $y1 - $y0 > 3 * $gcell) ? 100 : 0}]
  return [expr {max([box_usage $box], [box_usage $box 1] - 0.1) + $tall}]
}

# Macros with their halos and the hard blockages, but not those of the groups in skip
proc spare::keepouts {halo {skip {}}} {
  set block [ord::get_db_block]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set room [odb::dbIntProperty_find $blockage spare_room]
    if {$room ne "NULL" && [$room getValue] in $skip} {
      continue
    }
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $keepouts
}

# The places of a group of the given size near the grid point (x, y): the boxes within a quarter pitch
# of it, in steps of a gcell across and a row up or down, that start on a gcell's edge, stay inside the
# edge band and are clear of every keep-out and on rows. The box nearest the point comes first; the
# list is empty when that one is not clear, since the point then takes no group.
proc spare::places {x y width rows pitch edge keepouts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set die_x [$die xMin]
  set gcell [gcell]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set height [expr {$rows * $row_height}]
  set row_ys {}
  foreach row [$block getRows] {
    dict set row_ys [lindex [$row getOrigin] 1] 1
  }
  lassign [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
             [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]] inner_x0 inner_y0 inner_x1 inner_y1
  set reach_x [expr {$pitch / 4 / $gcell}]
  set reach_y [expr {$pitch / 4 / $row_height}]
  set offsets [list {0 0}]
  for {set dy [expr {-$reach_y}]} {$dy <= $reach_y} {incr dy} {
    for {set dx [expr {-$reach_x}]} {$dx <= $reach_x} {incr dx} {
      if {$dx != 0 || $dy != 0} {
        lappend offsets [list $dx $dy]
      }
    }
  }
  set row_index [expr {int(round(($y - $height / 2.0 - [$core yMin]) / double($row_height)))}]
  set places {}
  foreach offset $offsets {
    lassign $offset dx dy
    set y0 [expr {[$core yMin] + ($row_index + $dy) * $row_height}]
    # A group starts on a gcell's edge, so that it touches no gcell by a sliver on its left. In run
    # r34's first layout three partition groups touched a gcell over 90% by one site, since their
    # boxes began a site short of a gcell's edge.
    set x0 [expr {$die_x + int(round(double($x - $width / 2 - $die_x) / $gcell) + $dx) * $gcell}]
    # A box over the edge band slides back inside it, by whole gcells and rows.
    if {$x0 < $inner_x0} {
      set x0 [expr {$die_x + ($inner_x0 - $die_x + $gcell - 1) / $gcell * $gcell}]
    } elseif {$x0 + $width > $inner_x1} {
      set x0 [expr {$die_x + ($inner_x1 - $width - $die_x) / $gcell * $gcell}]
    }
    if {($x0 - [$core xMin]) % $site_width != 0} {
      error "spares: the gcell edge at x = $x0 is off the row's site grid"
    }
    if {$y0 < $inner_y0} {
      set y0 [expr {$y0 + ($inner_y0 - $y0 + $row_height - 1) / $row_height * $row_height}]
    } elseif {$y0 + $height > $inner_y1} {
      set y0 [expr {$y0 - ($y0 + $height - $inner_y1 + $row_height - 1) / $row_height * $row_height}]
    }
    set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    set off_x [expr {abs($x0 + $width / 2 - $x)}]
    set off_y [expr {abs($y0 + $height / 2 - $y)}]
    set clear [expr {$off_x <= $pitch / 4 && $off_y <= $pitch / 4 && [dict exists $row_ys $y0]
                     && [dict exists $row_ys [expr {$y0 + ($rows - 1) * $row_height}]]}]
    foreach keepout $keepouts {
      if {!$clear} {
        break
      }
      if {[lindex $box 0] < [lindex $keepout 2] && [lindex $keepout 0] < [lindex $box 2]
          && [lindex $box 1] < [lindex $keepout 3] && [lindex $keepout 1] < [lindex $box 3]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend places [list $box [expr {$off_x + $off_y}]]
    } elseif {[llength $places] == 0} {
      return {}
    }
  }
  return $places
}

# The boxes round a group that fill out the gcells it touches
proc spare::room_boxes {box} {
  set block [ord::get_db_block]
  set gcell [gcell]
  set die [$block getDieArea]
  lassign $box x0 y0 x1 y1
  set gx0 [expr {[$die xMin] + ($x0 - [$die xMin]) / $gcell * $gcell}]
  set gy0 [expr {[$die yMin] + ($y0 - [$die yMin]) / $gcell * $gcell}]
  set gx1 [expr {[$die xMin] + ($x1 - [$die xMin] + $gcell - 1) / $gcell * $gcell}]
  set gy1 [expr {[$die yMin] + ($y1 - [$die yMin] + $gcell - 1) / $gcell * $gcell}]
  set boxes {}
  foreach candidate [list [list $gx0 $gy0 $gx1 $y0] [list $gx0 $y1 $gx1 $gy1] \
                       [list $gx0 $y0 $x0 $y1] [list $x1 $y0 $gx1 $y1]] {
    lassign $candidate bx0 by0 bx1 by1
    if {$bx1 > $bx0 && $by1 > $by0} {
      lappend boxes $candidate
    }
  }
  return $boxes
}

# Blockages of group index: box is the group's, gaps the free ends of its rows
proc spare::room_block {index box gaps} {
  set block [ord::get_db_block]
  set rooms $gaps
  if {$::env(SPARE_ROOM_GCELLS)} {
    set rooms [concat [room_boxes $box] $gaps]
  }
  foreach room $rooms {
    set blockage [odb::dbBlockage_create $block {*}$room]
    odb::dbIntProperty_create $blockage spare_room [expr {$index + 1}]
  }
}

# Groups by index: "index -> cells", from the cells' names
proc spare::groups {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
      dict lappend members [scan $index %d] $inst
    }
  }
  if {[dict size $members] == 0} {
    error "spares: no spare groups in the database"
  }
  return $members
}

# The box round a group's cells
proc spare::group_box {cells} {
  set x0 ""
  foreach inst $cells {
    set bbox [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$bbox xMin])}]
      set y0 [expr {min($y0, [$bbox yMin])}]
      set x1 [expr {max($x1, [$bbox xMax])}]
      set y1 [expr {max($y1, [$bbox yMax])}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# Share of the tracks in the busiest gcell that one of the cells touches, as the spare check reads it
proc spare::cells_usage {cells} {
  set peak 0.0
  foreach inst $cells {
    set bbox [$inst getBBox]
    set peak [expr {max($peak, [box_usage [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]])}]
  }
  return $peak
}

# The keep-outs that a moving group must clear: every group's own blockages are left out, since groups
# stand at least half a pitch less their width apart, beyond the quarter pitch that each may move.
proc spare::move_keepouts {members} {
  set skip {}
  foreach index [dict keys $members] {
    lappend skip [expr {$index + 1}]
  }
  set block [ord::get_db_block]
  return [keepouts [expr {int(round($::env(SPARE_HALO) * [$block getDbUnitsPerMicron]))}] $skip]
}

# The place of least cost near the group's grid point: {cost box}, where it stands if none costs less
proc spare::best_place {index cells keepouts} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set prefix [format "spare_%03d" $index]
  set box [group_box $cells]
  lassign $box x0 y0 x1 y1
  set grid_x [odb::dbIntProperty_find $block ${prefix}_grid_x]
  set grid_y [odb::dbIntProperty_find $block ${prefix}_grid_y]
  if {$grid_x eq "NULL" || $grid_y eq "NULL"} {
    error "spares: $prefix has no grid point"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set best [list [cost $box] 0 $box]
  foreach place [places [$grid_x getValue] [$grid_y getValue] [expr {$x1 - $x0}] \
                   [expr {($y1 - $y0) / $row_height}] [expr {int(round($::env(SPARE_PITCH) * $unit))}] \
                   [expr {int(round($::env(SPARE_EDGE) * $unit))}] $keepouts] {
    set place_box [lindex $place 0]
    set candidate [list [cost $place_box] \
                     [expr {abs([lindex $place_box 0] - $x0) + abs([lindex $place_box 1] - $y0)}] $place_box]
    if {[lindex $candidate 0] < [lindex $best 0]
        || ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
      set best $candidate
    }
  }
  return [list [lindex $best 0] [lindex $best 2]]
}

# Move a group's cells and blockages by (dx, dy). Rows alternate in orientation, so each cell takes its
# new row's.
proc spare::move_group {index cells dx dy} {
  set block [ord::get_db_block]
  set orient {}
  foreach row [$block getRows] {
    dict set orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    # odb moves no fixed cell
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $orient [expr {$y + $dy}]]
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
  }
  foreach blockage [$block getBlockages] {
    set room [odb::dbIntProperty_find $blockage spare_room]
    if {$room eq "NULL" || [$room getValue] != $index + 1} {
      continue
    }
    set bbox [$blockage getBBox]
    set shifted [list [expr {[$bbox xMin] + $dx}] [expr {[$bbox yMin] + $dy}] \
                   [expr {[$bbox xMax] + $dx}] [expr {[$bbox yMax] + $dy}]]
    odb::dbBlockage_destroy $blockage
    set blockage [odb::dbBlockage_create $block {*}$shifted]
    odb::dbIntProperty_create $blockage spare_room [expr {$index + 1}]
  }
}

# Move each group whose usage, by the given measure (box: the busiest gcell under its box; cells: the
# busiest that its cells touch), is at the threshold or over it, to its place of least cost when that
# costs less. Writes a line for each such group to the report; returns how many moved.
proc spare::move_groups {measure threshold report} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set members [groups]
  set keepouts [move_keepouts $members]
  set stream [open $report w]
  puts $stream [format "%-10s %8s %8s %8s %8s %8s" group usage cost new_cost dx_um dy_um]
  set moved 0
  foreach index [lsort -integer [dict keys $members]] {
    set cells [dict get $members $index]
    set box [group_box $cells]
    if {$measure eq "box"} {
      set usage [box_usage $box]
    } else {
      set usage [cells_usage $cells]
    }
    if {$usage < $threshold} {
      continue
    }
    lassign [best_place $index $cells $keepouts] new_cost new_box
    set dx [expr {[lindex $new_box 0] - [lindex $box 0]}]
    set dy [expr {[lindex $new_box 1] - [lindex $box 1]}]
    puts $stream [format "%-10s %7.1f%% %8.2f %8.2f %8.2f %8.2f" [format "spare_%03d" $index] [expr {100 * $usage}] \
                    [cost $box] $new_cost [expr {$dx / double($unit)}] [expr {$dy / double($unit)}]]
    if {$dx != 0 || $dy != 0} {
      move_group $index $cells $dx $dy
      incr moved
    }
  }
  close $stream
  return $moved
}
