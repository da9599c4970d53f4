# Rows around the macros
# The row buffers keep a 10 um keep-out. The partitions keep 1 um at their sides and none below,
# so that the outer margins, the channels and the corridor keep rows for the tie cells and antenna
# diodes beside the partition pins. A partition's own cells stand back 0.96 um from its side
# edges and 3.78 um from its south edge. The strip above the partitions keeps no rows, and neither
# does a piece narrower than 12 um, which the grid would leave unconnected.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
set min_sites [expr {round(12.0 * $unit) / [[lindex [$block getRows] 0] getSpacing]}]

set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "ntff_part"} {
    set halo_x [expr {round(1.0 * $unit)}]
    set halo_south 0
    set top $core_top
  } else {
    set halo_x [expr {round(10.0 * $unit)}]
    set halo_south $halo_x
    set top [expr {[[$inst getBBox] yMax] + $halo_x}]
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_south}] \
    [expr {[$box xMax] + $halo_x}] $top]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin] || $x0 >= [$box xMax] || $x1 <= [$box xMin]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$x0 > $a} {
        lappend cut [list $a [expr {min($b, $x0)}]]
      }
      if {$x1 < $b} {
        lappend cut [list [expr {max($a, $x1)}] $b]
      }
    }
    set spans $cut
  }
  if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }

  # pieces on the row's own site grid
  set site [$row getSite]
  set width [$site getWidth]
  set origin [$box xMin]
  set y [$box yMin]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  set k 0
  foreach span $spans {
    lassign $span a b
    set first [expr {$origin + (($a - $origin + $width - 1) / $width) * $width}]
    set sites [expr {($b - $first) / $width}]
    if {$sites < $min_sites} {
      continue
    }
    odb::dbRow_create $block ${name}_$k $site $first $y $orient HORIZONTAL $sites $width
    incr k
  }
}
