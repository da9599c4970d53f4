# Routing room round the spare groups
#
# An ECO wires a spare through the gcells over its group. In run r33 other cells sat in the free ends
# of a group's shorter rows, inside its box, and their local wires filled the group's gcells. spares.tcl
# blocks those row ends with hard placement blockages, marked with the property spare_room, and with
# SPARE_ROOM_GCELLS = 1 also the rest of every gcell that the group touches, so that no other cell
# shares them. The blockages hold through the legalizations of placement, the tree and global routing;
# pre_fillcell.tcl takes them off, so that the filler cells close the rows.
#
# The gcell blockages cost each group about two rows of its width. At the top, where the logic is
# sparse, they left the gcells over 90% at global route near unchanged (57 against 48). In the
# partition's channel they raised them from 242 to 352 in a side run, past the bar of 282, so the
# partition blocks the row ends alone and relies on the choice of each group's place (spares.tcl).
#
# SPARE_GCELL is the global router's gcell edge in um (15 Metal2 tracks of 0.48 um at both levels), on
# a grid from the die's origin, as the spare check reads it from the route guides.

proc spare_room_boxes {box} {
  set block [ord::get_db_block]
  set gcell [expr {int(round($::env(SPARE_GCELL) * [$block getDbUnitsPerMicron]))}]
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

# box is the group's, gaps the free ends of its rows inside it
proc spare_room_block {box gaps} {
  set block [ord::get_db_block]
  set rooms $gaps
  if {$::env(SPARE_ROOM_GCELLS)} {
    set rooms [concat [spare_room_boxes $box] $gaps]
  }
  foreach room $rooms {
    set blockage [odb::dbBlockage_create $block {*}$room]
    odb::dbIntProperty_create $blockage spare_room 1
  }
}
