# Router capacity by layer
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve, and Metal3 some.
# Metal4 and Metal5 keep none: they carry a quarter of their tracks overall, and Metal4 is the
# only vertical escape from the north arm past lane 1's real SRAM, where run r25's first global
# route ended 19 gcells over (12 of them on Metal4) with a reserve of 0.1 on Metal4 and 0.05 on Metal5.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Antenna diodes at the inputs
# The top sees this block only as an abstract without antenna figures, so its wires into
# our inputs are not repaired there. Each input gets a diode beside the first cell it drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "port diodes: $diodes"
detailed_placement
check_placement -verbose
global_connect
