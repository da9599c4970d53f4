# Clock trunk along the corridor, to the partitions and to the tree of the centre region
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $unit}]
set trunk_y [expr {[[$block getCoreArea] yMin] / double($unit) + 2 * 3.78}]

proc ::trunk_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "clock trunk: [[$iterm getNet] getName] has no driver"
}

proc ::trunk_pin {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# root of the centre region's tree
set tree_iterms [$port_net getITerms]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$port_net getName] -load_pins [lmap iterm $tree_iterms {::trunk_pin $iterm}] \
  -location [list $port_x $trunk_y] -buffer_name clk_tree_root
set loads [dict create top [[::trunk_driver [lindex $tree_iterms 0]] findITerm A]]
foreach name {u_part0 u_part1 u_part2 u_part3} {
  dict set loads $name [[$block findInst $name] findITerm clk]
}

# trunk root
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_trunk_root]
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
[$trunk_root findITerm X] connect $trunk_net
$trunk_root setLocation [expr {round($port_x * $unit)}] [expr {round($trunk_y * $unit)}]
$trunk_root setPlacementStatus PLACED

# one branch a load, built from the load back to the trunk root
# Each partition, and the root of the centre region's tree beside the clk pin, gets a branch of
# sg13g2_buf_16. Every branch has as many stages as the longest needs at one every 250 um, and the
# length of the longest, so the shorter ones run out along the corridor and turn back. Branches
# that differ in wire drift apart by 0.1 ns or more between corners and between placement
# estimates and extraction, because wire does not scale as the cells do.
set longest 0.0
dict for {name load} $loads {
  set pin_box [$load getBBox]
  set longest [expr {max($longest, abs(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit - $port_x))}]
}
set stages [expr {int(ceil($longest / 250.0))}]
set pad_points {}
dict for {name load} $loads {
  set pin_box [$load getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
  $load disconnect
  $load connect $trunk_net
  set direction [expr {$pin_x < $port_x ? -1 : 1}]
  set turn [expr {($longest + abs($pin_x - $port_x)) / 2.0}]
  for {set k $stages} {$k >= 1} {incr k -1} {
    set along [expr {$longest * $k / double($stages)}]
    set x [expr {$port_x + $direction * ($along <= $turn ? $along : 2 * $turn - $along)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net clk_trunk -load_pins [::trunk_pin $load] -location [list $x $trunk_y] \
      -buffer_name clk_${name}_$k
    set buffer [::trunk_driver $load]
    set load [$buffer findITerm A]
    if {$k == 2} {
      dict set pad_points $name $buffer
    }
  }
}
[$trunk_root findITerm A] connect $port_net
odb::dbNet_destroy [$block findNet clk_partitions]

# mean arrivals, nominal, as the average of the slow and the fast corner
# With derates off and one path to each clock pin, the late arrival is the slow corner's and the
# early one the fast corner's. Derates come back when post_cts.tcl reads the SDC again.
proc ::trunk_insertion {corner} {
  set text [read [open $::env(PART_VIEWS)/ntff_part_$corner.lib]]
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "clock trunk: the partition's $corner view has no clk pin"
  }
  set clock_pin [string range $text $start [expr {[string first {pin(} $text [expr {$start + 1}]] - 1}]]
  set values {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $clock_pin -> value]} {
      error "clock trunk: the partition's $corner view gives no ${side}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc ::trunk_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc ::trunk_means {insertion} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "ntff_part" || [string match RM_IHPSG13_* $cell] || [string match *lgcp* $cell]} {
      continue
    }
    set sum [expr {$sum + [::trunk_arrival $pin]}]
    incr count
  }
  set means [dict create top [expr {$sum / $count}]]
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    dict set means $name [expr {[::trunk_arrival [get_pins $name/clk]] + $insertion}]
  }
  return $means
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
set insertion [expr {([::trunk_insertion slow] + [::trunk_insertion fast]) / 2.0}]

# padding toward the latest group
# The groups are balanced on the average of the slow and the fast corner. A sg13g2_buf_2 goes in
# front of the second stage of each branch that is early, so that the trunk root's load stays the
# same and a pad moves only its own branch. The target is the latest group as first measured, and
# every group is measured again after each round. A pad there adds about 0.1 ns on that average
# and up to 0.15 ns at the slow corner once extracted, so a branch is padded only when it is at
# least 0.08 ns early: one padded at 0.053 ns ended 0.16 ns late in run r16.
set pad sg13g2_buf_2
set step 0.1
set tolerance 0.02
set target ""
for {set round 0} {$round < 30} {incr round} {
  set means [::trunk_means $insertion]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "clock trunk, round $round: [join [lmap {group mean} $means {format {%s %.3f} $group $mean}] {, }]"
  set added 0
  dict for {group mean} $means {
    if {$target - $mean < $step - $tolerance} {
      continue
    }
    set stage [dict get $pad_points $group]
    lassign [$stage getLocation] x y
    insert_buffer -buffer_cell $pad -load_pins [::trunk_pin [$stage findITerm A]] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] -buffer_name clk_pad_${group}_$round
    incr added
  }
  if {$added == 0} {
    break
  }
}
detailed_placement
