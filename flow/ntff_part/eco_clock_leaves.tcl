# Clock leaf nets over the clock slew limit, split on the routed database (ECO_PRE_REPAIR_TCL of
# the partition's ECO stage)
#
# Sign-off holds every clock pin to 150 ps at the typical corner. The tree builder sizes a leaf
# on its Steiner estimate; the routed leaf of the phasor unit's gated configuration clock
# (g_freq[0].g_config[3], five registers spread over 300 x 230 um in the north arm) came out at
# 178 ps typical and 199 ps slow on the ECO database of run r25, the only pin over the limit.
# The ECO session has the slow and fast corners loaded with the routed parasitics; the slow
# corner reads 12 to 16% over the typical one on these pins, so a pin over 150 ps at the slow
# corner marks its leaf. The far half of such a leaf's registers (by distance from the driver)
# moves to a new clock buffer at their centre, as the ECO does for data nets, and its hold
# repair then sees the added delay.

set clock_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_NS)] ? $::env(ECO_CLOCK_SLEW_NS) : 0.150}]
set clock_buffer [expr {[info exists ::env(ECO_CLOCK_BUFFER)] ? $::env(ECO_CLOCK_BUFFER) : "sg13g2_buf_16"}]

proc eco_clock_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

set leaves {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set name [get_full_name $net]
  puts [format "eco clock: %s at %.1f ps (slow) on %s" [get_full_name $pin] [expr {$slew * 1000}] $name]
  dict set leaves $name 1
}

set clock_buffers 0
foreach name [dict keys $leaves] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] < 2} {
    puts "eco clock: $name has [llength $driver] drivers and [llength $loads] loads, left as it is"
    continue
  }
  lassign [eco_clock_pin_xy $driver] x0 y0
  set ranked {}
  foreach load $loads {
    lassign [eco_clock_pin_xy $load] x y
    lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $load $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sx 0
  set sy 0
  foreach item $far {
    set sx [expr {$sx + [lindex $item 2]}]
    set sy [expr {$sy + [lindex $item 3]}]
  }
  set centre [list [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
  puts [format "eco clock: %s, %d of %d registers to a %s at (%.1f, %.1f) um" $name [llength $far] \
    [llength $loads] $clock_buffer {*}$centre]
  insert_buffer -buffer_cell $clock_buffer -net $net -load_pins [lmap item $far {lindex $item 1}] \
    -location $centre -buffer_name eco_clock -net_name eco_clock
  incr clock_buffers
}
puts "clock buffers for leaves over the limit: $clock_buffers"
