# Functional ECO in metal on a routed level
#
# Reads a signed-off database (PATCH_BASE/6_final.odb) and the changes that eco/register_cones.py
# found between its netlist and the new RTL's (PATCH_CHANGES: register, pin, constant), ties each
# such pin to the nearest tie cell of that value, routes the touched nets again and writes
# 6_1_fill.odb and .sdc of the flow variant patch. No cell is added, removed, resized or moved.

set base $::env(PATCH_BASE)
set out $::env(PATCH_OUT)

define_corners slow fast
foreach lib $::env(PATCH_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PATCH_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PATCH_LAYER_RC)
set_propagated_clock [all_clocks]
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

puts "before the patch"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# cells as they stand, to show afterwards that none moved or changed
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# registers by their RTL names, without the escapes of the database
# The flop type in the name may differ from the new netlist's (a flop that lost its reset).
set registers [dict create]
foreach inst [$block getInsts] {
  set name [regsub {\$_[A-Z0-9_]+_$} [string map [list / . \\ ""] [$inst getName]] {}]
  dict lappend registers $name $inst
}

set ties {1 sg13g2_tiehi 0 sg13g2_tielo}
proc nearest_tie {master x y} {
  set best {}
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [$inst getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $::env(PATCH_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched {}
set patched {}
set stream [open $::env(PATCH_CHANGES)]
set changes [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $changes] == 0} {
  error "patch: no change in $::env(PATCH_CHANGES)"
}
foreach change $changes {
  lassign $change register pin value
  if {![dict exists $registers $register] || [llength [dict get $registers $register]] != 1} {
    error "patch: no single cell for register $register"
  }
  set inst [dict get $registers $register]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  lassign [$inst getLocation] x y
  lassign [nearest_tie [dict get $ties $value] $x $y] tie distance
  if {$tie eq ""} {
    error "patch: no [dict get $ties $value] in the level"
  }
  set tie_net NULL
  foreach term [$tie getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set tie_net [$term getNet]
    }
  }
  if {$tie_net eq "NULL"} {
    error "patch: [$tie getName] drives no net"
  }
  set old_net [$iterm getNet]
  puts [format "patch: %s/%s from %s to %s (%s, %.1f um away)" [$inst getName] $pin \
    [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}] [$tie_net getName] [$tie getName] \
    [expr {double($distance) / $unit}]]
  $iterm disconnect
  $iterm connect $tie_net
  lappend patched "cell [$inst getName]" "cell [$tie getName]"
  foreach net [list $old_net $tie_net] {
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}

# routing of the touched nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: nets to route again: [llength $touched]"
foreach net $touched {
  lappend patched "net [$net getName]"
}
set listing [open $out/patched.txt w]
puts $listing [join $patched "\n"]
close $listing
global_route -end_incremental -congestion_report_file $out/patch_congestion.rpt
detailed_route -output_drc $out/patch_drc.rpt -droute_end_iter 64 -verbose 1

# Diodes would be new cells, so an antenna violation stops the patch.
if {[check_antennas]} {
  error "patch: antenna violations after routing"
}

set cells_after {}
foreach inst [$block getInsts] {
  lappend cells_after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
  error "patch: cells changed"
}
puts "patch: [llength $cells_after] cells, none added, removed, resized or moved"

global_connect
write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
