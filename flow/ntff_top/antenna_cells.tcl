# Antenna diodes at the partition boundaries
# The partition's abstract carries no antenna data, so the router's check sees neither the gates
# behind a partition input nor the partition's driver on a net that leaves it. We put a diode
# beside every partition input that no tie cell drives (a tie beside the pin is a diode already)
# and beside every gate that a partition drives, then legalize.
proc ::ntff_add_diode {block master net x y} {
  set name "antenna_[$net getName]_[llength [$block getInsts]]"
  set inst [odb::dbInst_create $block $master [regsub -all {[^A-Za-z0-9_]} $name _]]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set row_height [expr {round(3.78 * $unit)}]
set inputs 0
set gates 0

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "ntff_part"} {
    continue
  }
  set outline [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }

    # partition input: beside its pin, outside the partition
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin xMin] <= [$outline xMin]} {
        set x [expr {[$outline xMin] - $diode_width - $unit}]
      } elseif {[$pin xMax] >= [$outline xMax]} {
        set x [expr {[$outline xMax] + $unit}]
      } else {
        set y [expr {[$outline yMin] - $row_height}]
      }
      ::ntff_add_diode $block $diode $net $x $y
      incr inputs
      continue
    }

    # partition output: beside each standard cell that it drives
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {![$sink isInputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$cell getLocation] x y
      ::ntff_add_diode $block $diode $net $x $y
      incr gates
    }
  }
}
puts "antenna diodes: $inputs beside partition inputs, $gates beside gates driven by partitions"

detailed_placement
check_placement -verbose
global_connect
