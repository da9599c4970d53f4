# Power grid of ntff_top (the flow runs pdngen after this file)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, and TopMetal2 along the whole strip
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 20.0 -offset 5.0 -extend_to_boundary

# TopMetal1 straps
# The outer margins and the channels between partitions each get a VDD and VSS pair of their own
# for the rows of the tie cells and antenna diodes beside the partition pins. Elsewhere VDD and VSS
# straps alternate every 37.8 um, and over a partition only their corridor pieces remain. A strap
# of that pattern that would stand in or beside a margin or channel is left out, since it would
# meet the pair there.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($unit)}]
set edges [list [$core xMin] [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ntff_part"} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set gaps {}
foreach {x0 x1} [lsort -integer $edges] {
  if {$x1 - $x0 < 100 * $unit} {
    lappend gaps [list [expr {$x0 / double($unit) - $core_x0}] [expr {$x1 / double($unit) - $core_x0}]]
  }
}

foreach gap $gaps {
  set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch $core_width \
    -offset [expr {$middle - 2.1}] -number_of_straps 1
}

set net VDD
for {set x 13.6} {$x < $core_width - 1.1} {set x [expr {$x + 37.8}]} {
  set clear 1
  foreach gap $gaps {
    if {$x + 3.1 > [lindex $gap 0] && $x - 3.1 < [lindex $gap 1]} {
      set clear 0
    }
  }
  if {$clear} {
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $core_width -offset $x \
      -number_of_straps 1 -nets $net
  }
  set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins joined from the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells ntff_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# row buffers: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name row_buffers -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid row_buffers -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid row_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid row_buffers -layers {Metal5 TopMetal1}
