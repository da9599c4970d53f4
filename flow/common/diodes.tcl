# Antenna diodes at the hardened blocks and behind the level's inputs
#
# check_antennas reads neither the metal nor the gates inside a macro: an SRAM input's own wire
# takes up to 41% of the technology LEF's cumulative limit, and the top sees a partition only as an
# abstract without antenna figures. Nor is a level's input wire, which the level above routes,
# known here. The kit's rule counts a driver or a diode only from the metal that joins it, so a
# diode must sit where the gate's wire starts, whatever route a later stage takes. So there is a
# diode
#   - beside every input pin of a hardened block (an SRAM, or a partition at the top) that no tie
#     cell drives, in the first row outside the block's keep-out;
#   - beside every standard-cell gate that a hardened block's output drives;
#   - beside every standard-cell gate that an input port of the level drives.
# Each diode goes to its spot, and the caller's legalization moves it to the nearest free sites. Where
# the cells are dense, as by the partition's response inputs and its west SRAM's pins, that can be
# over 100 um away. ntff_diodes adds only the diodes that are missing: each place is served by one
# diode of its own on the same net within reach_um of it, so that the procedure can run again after a
# stage that buffers cells and finds the places that a new buffer has left without a diode. It returns
# the number of diodes added.

proc ntff_diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The spot beside a block pin: in the nearest row outside the block on the side of the pin's edge.
proc ntff_diode_spot {box pin rows width height} {
  set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [list \
    south [expr {$cy - [$box yMin]}] north [expr {[$box yMax] - $cy}] \
    west [expr {$cx - [$box xMin]}] east [expr {[$box xMax] - $cx}]]
  set edge south
  set best {}
  foreach {name distance} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set edge $name
    }
  }
  set x [expr {$cx - $width / 2}]
  set spot {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    switch $edge {
      south {
        if {$y1 <= [$box yMin] && $x0 <= $x && $x + $width <= $x1 && ($spot eq "" || $y0 > [lindex $spot 1])} {
          set spot [list $x $y0]
        }
      }
      north {
        if {$y0 >= [$box yMax] && $x0 <= $x && $x + $width <= $x1 && ($spot eq "" || $y0 < [lindex $spot 1])} {
          set spot [list $x $y0]
        }
      }
      west {
        if {$x1 <= [$box xMin] && $y0 <= $cy && $cy < $y1 && ($spot eq "" || $x1 - $width > [lindex $spot 0])} {
          set spot [list [expr {$x1 - $width}] $y0]
        }
      }
      east {
        if {$x0 >= [$box xMax] && $y0 <= $cy && $cy < $y1 && ($spot eq "" || $x0 < [lindex $spot 0])} {
          set spot [list $x0 $y0]
        }
      }
    }
  }
  if {$spot ne ""} {
    return $spot
  }
  # no row on that side: just outside the outline, for the legalizer
  switch $edge {
    south { return [list $x [expr {[$box yMin] - $height}]] }
    north { return [list $x [$box yMax]] }
    west { return [list [expr {[$box xMin] - $width}] $cy] }
    east { return [list [$box xMax] $cy] }
  }
}

proc ntff_diodes {prefix {reach_um 150}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $unit)}]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set added 0
  set counts [dict create pins 0 block_loads 0 port_loads 0]
  set spots {}

  # places: {net x y kind}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {![ntff_diode_tied $net]} {
          lassign [ntff_diode_spot $box [$iterm getBBox] $rows $width $height] x y
          lappend spots [list $net $x $y pins]
        }
        continue
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {![$sink isInputSignal] || [[$cell getMaster] isBlock]
            || [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        lassign [$cell getLocation] x y
        lappend spots [list $net $x $y block_loads]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {![$sink isInputSignal] || [[$cell getMaster] isBlock]
          || [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      lassign [$cell getLocation] x y
      lappend spots [list $net $x $y port_loads]
    }
  }

  # Each place is matched with the nearest diode of its net within reach that no other place has
  # taken, in the order found; a place left without one gets a new diode.
  set taken [dict create]
  set serial 0
  foreach spot $spots {
    lassign $spot net x y kind
    set nearest ""
    set best ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $taken [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best)} {
        set best $distance
        set nearest [$inst getName]
      }
    }
    if {$nearest ne ""} {
      dict set taken $nearest 1
      continue
    }
    while {[$block findInst ${prefix}_$serial] ne "NULL"} {
      incr serial
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$serial]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set taken ${prefix}_$serial 1
    dict incr counts $kind
    incr added
  }
  puts "antenna diodes ($prefix): [dict get $counts pins] beside block inputs,\
    [dict get $counts block_loads] beside gates that blocks drive,\
    [dict get $counts port_loads] beside gates that input ports drive"
  return $added
}
