# Router capacity by layer
source [file join [file dirname [info script]] layer_adjust.tcl]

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
