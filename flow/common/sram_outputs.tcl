# Buffers at the SRAM read-data pins
# In the partition each read-data bit feeds the lane's stored value and the BIST capture register,
# which the timing weights place up to 250 um from the macro. Routed round the channel's inner end,
# two of those nets went over the macro's 64 fF output limit (run r19), and the top's row buffers
# were over it at global route (run r22). So every A_DOUT pin drives only a buffer placed beside it,
# outside the halo, and the buffer drives the wire.
# SRAM_OUTPUT_MASTER names the macro, SRAM_OUTPUT_PINS how many read-data pins the level has, and
# SRAM_OUTPUT_HALO the macros' halo in um.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_OUTPUT_HALO) * $unit)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inserted 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_OUTPUT_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  # The pins are on the macro's south edge, on its north edge when mirrored (MX).
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[$box yMin] - $halo - 2 * $row_height}]
  } else {
    set y [expr {[$box yMax] + $halo + $row_height}]
  }

  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sta_net [get_nets -of_objects [get_pins [$iterm getName]]]
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set name [string map {/ _ \[ _ \] _ \\ {} . _} [$inst getName]]_[string map {\[ _ \] {}} [[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -load_pins $loads \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name sram_out_$name -net_name sram_out_$name
    incr inserted
  }
}
puts "sram_outputs: $inserted buffers at SRAM read-data pins"

# The placement optimizer pulled such a buffer 178 um toward its loads (run r22), so the buffers are
# legalized here and locked in place.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match sram_out_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
if {$inserted != $::env(SRAM_OUTPUT_PINS)} {
  error "expected $::env(SRAM_OUTPUT_PINS) SRAM read-data pins with loads, found $inserted"
}
