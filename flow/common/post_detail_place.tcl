# Cells that repair and the tree add get their supply pins from the rules stored with the grid
global_connect

# Spare groups stay where spares.tcl put them. The tree's and the repairs' legalizations moved
# them up to 300 um otherwise, which stretched their tie nets and scattered the groups. spares.tcl
# fixes them already; this holds any that a later step may have set free.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
