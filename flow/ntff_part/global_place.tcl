# Phasor unit between the lanes
# Left to the timing weights, the phasor unit took the channel's inner end and the north arm, and
# its tables' wires and gated clocks crowded the neck there (run r29: 564 gcells over 90% of their
# tracks at global route, two thirds of the demand in them the phasor's). A fence holds it in the
# middle of the channel for global placement, x 600 to 1,210 um, which is its share of the free
# area; lane 1 and the link registers take the inner end and the arms.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set halo [expr {round($::env(NTFF_PART_HALO) * $unit)}]
set low 0
set high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set low [expr {max($low, [$box yMax] + $halo)}]
  } else {
    set high [expr {min($high, [$box yMin] - $halo)}]
  }
}

# The placer counts every placement blockage into each region's fixed area, whether or not they
# overlap (a utilization of -18% with the halo blockages), so they go. The halo rows stay cut.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set region [odb::dbRegion_create $block phasor]
odb::dbBox_create $region [expr {round(600 * $unit)}] $low [expr {round(1210 * $unit)}] $high
set group [odb::dbGroup_create $region phasor]
foreach inst [$block getInsts] {
  if {[string match u_phasor/* [$inst getName]]} {
    $group addInst $inst
  }
}
