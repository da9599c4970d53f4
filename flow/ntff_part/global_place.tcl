# Phasor unit between the lanes
# Left to the timing weights, the phasor unit took the channel's inner end and the north arm, and
# its tables' wires and gated clocks crowded the neck there (run r29: 564 gcells over 90% of their
# tracks at global route, two thirds of the demand in them the phasor's). A fence holds it in the
# middle of the channel for global placement, x 550 to 1,260 um; lane 1 and the link registers take
# the inner end and the arms. Its wiring per cell area is about 1.6 times a lane's, so the fence is
# wider than its share of the free area and PLACE_DENSITY spreads it evenly over the fence at about
# 0.49. The placer keeps lane cells out of the fence whatever the region's type, and raises the
# target density outside it to the lanes' utilization, about 0.62.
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
odb::dbBox_create $region [expr {round(550 * $unit)}] $low [expr {round(1260 * $unit)}] $high
set group [odb::dbGroup_create $region phasor]
foreach inst [$block getInsts] {
  if {[string match u_phasor/* [$inst getName]]} {
    $group addInst $inst
  }
}

# Link pin band
# The 540 link pins of the inner edge pull their port buffers and link registers against it, to a
# density of 0.7 to 0.9 in the last 60 um, and their pins and via stacks share gcells with the
# pins' own wires. A partial blockage along the pins holds that band to half the target density
# during global placement. The placer counts it into the fence's fixed area too, which raises the
# fence's target density by about 0.01.
set core [$block getCoreArea]
set band [odb::dbBlockage_create $block [expr {[$core xMax] - round(60 * $unit)}] [expr {round(455 * $unit)}] \
            [$core xMax] [expr {round(815 * $unit)}]]
$band setMaxDensity 50
