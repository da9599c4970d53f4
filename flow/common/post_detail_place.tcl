# Cells that repair and the tree add get their supply pins from the rules stored with the grid
global_connect

# Spare groups stay where they were legalized. The tree's and the repairs' legalizations moved
# them up to 300 um otherwise, which stretched their tie nets and scattered the groups.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
