# Link pin band
# The band's partial blockage only guides global placement (global_place.tcl). The spare groups
# would take it for a keep-out and drop their grid points in it, so it goes before they are placed.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Tie cells beside their loads
# The tie cells of the SRAM's constant inputs are placed with the rest, and with the fence over
# the pins of lane 1's macros the placer can leave them in the north arm, 400 um from the pins they
# drive. We repair the tie fanout again, which puts a tie cell beside each load, before the spare
# groups and their held ties go in.
# The flow clears the tie variables before placement, so the kit's tie cells are named here.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

source [file join [file dirname [info script]] .. common post_global_place.tcl]
