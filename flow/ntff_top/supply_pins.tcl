# Supply pins of ntff_top

# The chip grid meets the block only at its two ends, so each TopMetal2 strap gets a pin there and
# nowhere else.
set pin_length 10000
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
      foreach x [list [$die xMin] [expr {[$die xMax] - $pin_length}]] {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [$box getTechLayer] $x [$box yMin] [expr {$x + $pin_length}] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}
