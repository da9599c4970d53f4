# Scan chain stitching by location, after global placement

# SCAN_CHAINS names the chains of each clock port, for example "clk:0-5" or "clk:24-28 pclk:29".
# Chain i runs from scan_in[i] to scan_out[i].
namespace eval scan_stitch {
  variable block
  variable unit
  variable masters {}
  variable domain {}
  variable first_stage {}
}

# Cell classes by their pins
proc scan_stitch::master_class {master} {
  variable masters
  set name [$master getName]
  if {[dict exists $masters $name]} {
    return [dict get $masters $name]
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {"SCD" in $inputs && "SCE" in $inputs && "CLK" in $inputs} {
    set class scan_flop
  } elseif {"GCLK" in $outputs && "CLK" in $inputs} {
    set class clock_gate
  } elseif {[llength $inputs] == 0 && [llength $outputs] == 1} {
    set class tie
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
    # Single-input cells are buffers, delay cells or inverters; only the name tells them apart.
    set class [expr {[string match *inv* $name] ? "inverter" : "buffer"}]
  } else {
    set class logic
  }
  set result [list $class $inputs $outputs]
  dict set masters $name $result
  return $result
}

proc scan_stitch::class_of {inst} {
  return [lindex [master_class [$inst getMaster]] 0]
}

proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_stitch::input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Source of a net through buffers and inverters: {port NAME}, {flop INST}, {tie INST},
# {gate ITERM}, {none}, with the count of inverters passed.
proc scan_stitch::source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return [list none $inversions]
    }
    set port [input_port $net]
    if {$port ne ""} {
      return [list port $port $inversions]
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list none $inversions]
    }
    set inst [$iterm getInst]
    lassign [master_class [$inst getMaster]] class inputs
    switch $class {
      buffer - inverter {
        if {$class eq "inverter"} {
          incr inversions
        }
        set net [[$inst findITerm [lindex $inputs 0]] getNet]
      }
      scan_flop { return [list flop $inst $inversions] }
      tie { return [list tie $inst $inversions] }
      default { return [list gate $iterm $inversions] }
    }
  }
  return [list none $inversions]
}

# Clock port of a flop, through clock gates (GCLK to CLK), buffers and inverters
proc scan_stitch::clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [source $net] kind object passed
    incr inversions $passed
    if {$kind eq "port"} {
      return [expr {$inversions % 2 ? "!$object" : $object}]
    }
    if {$kind ne "gate" || [[$object getMTerm] getName] ne "GCLK"} {
      return ""
    }
    set net [[[$object getInst] findITerm CLK] getNet]
  }
  return ""
}

proc scan_stitch::location {inst} {
  variable unit
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc scan_stitch::pin_location {name} {
  variable block
  variable unit
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: port $name is missing"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc scan_stitch::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Loop through a band: columns across it, out along one half of each column and back along
# the other. Items are {u v payload}, step +1 goes out toward larger u, and outward_high takes
# the upper half of each column on the way out.
proc scan_stitch::loop {items step outward_high} {
  # Column width sqrt(3A/n) balances the runs along the columns against the steps across them,
  # with A the area that the items occupy on a 25 um grid.
  set occupied {}
  foreach item $items {
    dict set occupied [expr {int([lindex $item 0] / 25.0)}],[expr {int([lindex $item 1] / 25.0)}] 1
  }
  set pitch [expr {max(2.0, sqrt(3.0 * 625.0 * [dict size $occupied] / [llength $items]))}]
  set low [tcl::mathfunc::min {*}[lmap item $items { lindex $item 0 }]]
  set columns {}
  foreach item $items {
    dict lappend columns [expr {$step * int(([lindex $item 0] - $low) / $pitch)}] $item
  }
  set outward {}
  set back {}
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 1 [dict get $columns $column]]
    set half [expr {[llength $sorted] / 2}]
    set lower [lrange $sorted 0 [expr {$half - 1}]]
    set upper [lrange $sorted $half end]
    if {$outward_high} {
      lappend outward $upper
      lappend back $lower
    } else {
      lappend outward $lower
      lappend back $upper
    }
  }
  set ordered {}
  set upward 1
  foreach column [concat $outward [lreverse $back]] {
    lappend ordered {*}[expr {$upward ? $column : [lreverse $column]}]
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Windowed 2-opt: reverse a run of up to 60 items wherever that shortens the path. The first
# and last points (the pins) stay.
proc scan_stitch::untangle {points} {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  for {set pass 0} {$pass < 10} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set last [expr {min($count - 2, $i + 60)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
            < $ab + abs($cx - $dx) + abs($cy - $dy) - 1e-6} {
          set first [expr {$i + 1}]
          set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set points [lreplace $points $first $j {*}[lreverse [lrange $points $first $j]]]
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $points
}

# Stitch

set scan_stitch::block [ord::get_db_block]
set scan_stitch::unit [$scan_stitch::block getDbUnitsPerMicron]
set scan_block $scan_stitch::block
set scan_max_length [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 1000}]
set scan_sync_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST_STAGE)] ? $::env(SCAN_SYNC_FIRST_STAGE) : "*sync/stage1*"}]
set scan_report_file $::env(REPORTS_DIR)/3_scan_chains.rpt
set scan_errors {}

# chain plan
if {![info exists ::env(SCAN_CHAINS)] || [string trim $::env(SCAN_CHAINS)] eq ""} {
  error "scan_stitch: SCAN_CHAINS is not set"
}
set scan_plan {}
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^([^:]+):(\d+)(?:-(\d+))?$} $entry -> clock first last]} {
    error "scan_stitch: cannot read SCAN_CHAINS entry $entry"
  }
  if {$last eq ""} {
    set last $first
  }
  for {set i $first} {$i <= $last} {incr i} {
    dict lappend scan_plan $clock $i
  }
}

# scan flops by clock
set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {[scan_stitch::class_of $inst] ne "scan_flop"} {
    continue
  }
  lappend scan_flops $inst
  set clock [scan_stitch::clock_port $inst]
  dict set scan_stitch::domain $inst $clock
  if {$clock eq ""} {
    lappend scan_errors "[$inst getName]: clock not traced to a port"
  } elseif {![dict exists $scan_plan $clock]} {
    lappend scan_errors "[$inst getName]: clock $clock has no chains in SCAN_CHAINS"
  }
}

# Synchronizer first stages: by name (SCAN_SYNC_FIRST_STAGE), or by a D pin driven from a
# flop of another clock. Each one is kept directly ahead of the flop that its Q feeds, so
# that no chain ends on it and its Q reaches nothing but the next stage.
set scan_sync_count 0
set scan_follower {}
foreach inst $scan_flops {
  set clock [dict get $scan_stitch::domain $inst]
  lassign [scan_stitch::source [[$inst findITerm D] getNet]] kind object
  set by_name [string match $scan_sync_pattern [$inst getName]]
  set by_domain [expr {$kind eq "flop" && [dict get $scan_stitch::domain $object] ne $clock}]
  if {!$by_name && !$by_domain} {
    continue
  }
  incr scan_sync_count
  set q_net [[$inst findITerm Q] getNet]
  set next {}
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [scan_stitch::class_of $load] eq "scan_flop"
          && [dict get $scan_stitch::domain $load] eq $clock} {
        lappend next $load
      }
    }
  }
  if {[llength $next] != 1} {
    lappend scan_errors "[$inst getName]: synchronizer first stage with [llength $next] second stages"
    continue
  }
  dict set scan_stitch::first_stage $inst [expr {$by_name ? ($by_domain ? "name and clock" : "name") : "clock"}]
  dict set scan_follower $inst [lindex $next 0]
}

# Units: a flop, or a first stage with the flop after it
set scan_units {}
set scan_taken {}
dict for {inst next} $scan_follower {
  if {[dict exists $scan_taken $next]} {
    lappend scan_errors "[$next getName] follows two synchronizer first stages"
  }
  dict set scan_taken $next 1
}
foreach inst $scan_flops {
  if {[dict exists $scan_taken $inst]} {
    continue
  }
  set members [list $inst]
  while {[dict exists $scan_follower [lindex $members end]]} {
    set next [dict get $scan_follower [lindex $members end]]
    if {$next in $members} {
      lappend scan_errors "[$inst getName]: synchronizer stages form a loop"
      break
    }
    lappend members $next
  }
  foreach member $members {
    dict set scan_taken $member 1
  }
  dict lappend scan_units [dict get $scan_stitch::domain $inst] [list {*}[scan_stitch::location $inst] $members]
}

if {[llength $scan_errors] == 0} {
  set die [$scan_block getDieArea]
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($scan_stitch::unit)} }]
}

# Order each clock's flops into its chains: bands across the pins' edge, balanced by count,
# and in each band a loop out along one half and back along the other.
set scan_chains {}
dict for {clock chains} $scan_plan {
  if {[llength $scan_errors] > 0} {
    break
  }
  if {![dict exists $scan_units $clock]} {
    lappend scan_errors "clock $clock has chains but no scan flops"
    continue
  }
  set units [dict get $scan_units $clock]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set count [llength $chains]
  if {$total < 2 * $count} {
    lappend scan_errors "clock $clock: $total flops for $count chains"
    continue
  }

  # Pins on the east or west edge give bands stacked in y (v = y), else in x.
  set pins {}
  set across 0
  foreach chain $chains {
    set in [scan_stitch::pin_location "scan_in\[$chain\]"]
    set out [scan_stitch::pin_location "scan_out\[$chain\]"]
    dict set pins $chain [list $in $out]
    foreach pin [list $in $out] {
      lassign $pin x y
      set to_side [expr {min($x - [lindex $die_box 0], [lindex $die_box 2] - $x)}]
      set to_end [expr {min($y - [lindex $die_box 1], [lindex $die_box 3] - $y)}]
      incr across [expr {$to_side <= $to_end ? 1 : -1}]
    }
  }
  set v_index [expr {$across >= 0 ? 1 : 0}]
  set u_index [expr {1 - $v_index}]
  set frame {}
  foreach unit $units {
    lappend frame [list [lindex $unit $u_index] [lindex $unit $v_index] [lindex $unit 2]]
  }
  set frame [lsort -real -index 1 $frame]
  set next_item 0
  set chain_order [lsort -real -index 1 [lmap chain $chains {
    lassign [dict get $pins $chain] in out
    list $chain [expr {([lindex $in $v_index] + [lindex $out $v_index]) / 2.0}]
  }]]

  # balanced cut by flop count
  set index 0
  set taken 0
  foreach entry $chain_order {
    set chain [lindex $entry 0]
    incr index
    set target [expr {int(round(double($total) * $index / $count))}]
    set group {}
    while {$next_item < [llength $frame] && ($taken < $target || $index == $count)} {
      set item [lindex $frame $next_item]
      incr next_item
      lappend group $item
      incr taken [llength [lindex $item 2]]
    }

    # Both ends of the loop lie at the pins' end of the band, and the way out runs on the
    # scan_in side.
    lassign [dict get $pins $chain] in out
    set us [lmap item $group { lindex $item 0 }]
    set middle [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
    set step [expr {[lindex $in $u_index] >= $middle ? -1 : 1}]
    set ordered [scan_stitch::loop $group $step [expr {[lindex $in $v_index] >= [lindex $out $v_index]}]]
    set path [list [list [lindex $in $u_index] [lindex $in $v_index] {}] {*}$ordered \
                [list [lindex $out $u_index] [lindex $out $v_index] {}]]
    set flops {}
    foreach item [scan_stitch::untangle $path] {
      lappend flops {*}[lindex $item 2]
    }
    dict set scan_chains $chain [list $clock $flops]
  }
}

# Connect

if {[llength $scan_errors] > 0} {
  set scan_chains {}
}
set scan_en_net [[$scan_block findBTerm scan_en] getNet]
# buffer_ports puts one buffer behind the port: the enable fans out from its output.
set scan_en_loads [$scan_en_net getITerms]
if {[llength $scan_en_loads] == 1} {
  set port_buffer [[lindex $scan_en_loads 0] getInst]
  if {[scan_stitch::class_of $port_buffer] eq "buffer"} {
    set output [lindex [scan_stitch::master_class [$port_buffer getMaster]] 2 0]
    set scan_en_net [[$port_buffer findITerm $output] getNet]
  }
}

# Drop a tie cell once its net has no load left.
proc scan_stitch::release {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[class_of [$iterm getInst]] eq "tie"} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc scan_stitch::attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    $iterm disconnect
    release $old
  }
  $iterm connect $net
}

proc scan_stitch::output_net {inst} {
  variable block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# smallest buffer of the library, for the scan outputs
set scan_buffer_master ""
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match *buf* [$master getName]] && [lindex [scan_stitch::master_class $master] 0] eq "buffer"
        && ($scan_buffer_master eq "" || [$master getWidth] < [$scan_buffer_master getWidth])} {
      set scan_buffer_master $master
    }
  }
}
lassign [scan_stitch::master_class $scan_buffer_master] -> scan_buffer_in scan_buffer_out

if {[llength $scan_errors] == 0} {
  foreach inst $scan_flops {
    scan_stitch::attach $inst SCE $scan_en_net
  }
}

dict for {chain entry} $scan_chains {
  lassign $entry clock flops
  set previous [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    scan_stitch::attach $inst SCD $previous
    set previous [scan_stitch::output_net $inst]
  }

  # scan_out: the tie from the RTL goes, and a buffer from the last Q drives the port
  set port_net [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]
  set old [scan_stitch::driver $port_net]
  if {$old ne ""} {
    if {[scan_stitch::class_of [$old getInst]] ne "tie" || [llength [$port_net getITerms]] > 1} {
      lappend scan_errors "scan_out\[$chain\] is driven by [[$old getInst] getName], not by a tie cell of its own"
      continue
    }
    odb::dbInst_destroy [$old getInst]
  }
  set buffer [odb::dbInst_create $scan_block $scan_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm $scan_buffer_in] connect $previous
  [$buffer findITerm $scan_buffer_out] connect $port_net
  set last [[lindex $flops end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
}

# Checks

set scan_planned [expr {[dict size $scan_chains] > 0}]
set scan_stitched {}
dict for {chain entry} $scan_chains {
  lassign $entry clock flops
  foreach inst $flops {
    dict incr scan_stitched $inst
  }
  if {[llength $flops] > $scan_max_length} {
    lappend scan_errors "chain $chain: [llength $flops] flops, more than $scan_max_length"
  }
  if {[dict exists $scan_stitch::first_stage [lindex $flops end]]} {
    lappend scan_errors "chain $chain ends on synchronizer first stage [[lindex $flops end] getName]"
  }
  foreach inst $flops {
    if {[dict get $scan_stitch::domain $inst] ne $clock} {
      lappend scan_errors "chain $chain ($clock) holds [$inst getName] of clock [dict get $scan_stitch::domain $inst]"
    }
  }
}
foreach inst [expr {$scan_planned ? [$scan_block getInsts] : {}}] {
  set class [scan_stitch::class_of $inst]
  if {$class eq "scan_flop"} {
    set count [expr {[dict exists $scan_stitched $inst] ? [dict get $scan_stitched $inst] : 0}]
    if {$count != 1} {
      lappend scan_errors "[$inst getName] is in $count chains"
    }
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend scan_errors "[$inst getName]/$pin floats"
      }
    }
  } elseif {$class eq "clock_gate" && [$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] eq "NULL"} {
    lappend scan_errors "[$inst getName]/SCE floats"
  }
}

# Report

set report [open $scan_report_file w]
puts $report [format "%-6s %-6s %6s %10s  %-40s %s" chain clock length wire_um first last]
set scan_wire_total 0
dict for {chain entry} $scan_chains {
  lassign $entry clock flops
  set point [scan_stitch::pin_location "scan_in\[$chain\]"]
  set wire 0
  foreach inst $flops {
    set next [scan_stitch::location $inst]
    set wire [expr {$wire + [scan_stitch::distance $point $next]}]
    set point $next
  }
  set wire [expr {$wire + [scan_stitch::distance $point [scan_stitch::pin_location "scan_out\[$chain\]"]]}]
  set scan_wire_total [expr {$scan_wire_total + $wire}]
  puts $report [format "%-6s %-6s %6d %10.0f  %-40s %s" $chain $clock [llength $flops] $wire \
                  [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report ""
puts $report "scan flops [llength $scan_flops], chains [dict size $scan_chains], wire [format %.0f $scan_wire_total] um"
puts $report "synchronizer first stages $scan_sync_count (name pattern $scan_sync_pattern, or D from another clock)"
dict for {inst rule} $scan_stitch::first_stage {
  puts $report "  [$inst getName] by $rule, followed by [[dict get $scan_follower $inst] getName]"
}
foreach text $scan_errors {
  puts $report "ERROR $text"
}
close $report

if {[llength $scan_errors] > 0} {
  foreach text [lrange $scan_errors 0 19] {
    puts "scan_stitch: $text"
  }
  error "scan_stitch: [llength $scan_errors] errors, see $scan_report_file"
}
puts "scan_stitch: [dict size $scan_chains] chains, [llength $scan_flops] flops, see $scan_report_file"
