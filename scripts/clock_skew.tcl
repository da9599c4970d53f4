# Clock arrival at the top's registers and at the partitions' registers, one corner a session

# Bound on the spread of the group means
# A partition's registers see the arrival at its clk pin plus its own insertion, which its view
# gives as min_clock_tree_path and max_clock_tree_path, and we take the midpoint of those two as the
# partition's mean. The port budgets of every link between the levels count from these means, and
# the 0.3 ns that a link leaves to the channel is the only part that neither level claims, so we
# allow half of it. The two levels' trees do not scale alike between corners (the partition's
# insertion by 2.3 from fast to slow, the top's tree by 2.0), and a trunk balanced on the average of
# the corners leaves about 0.08 ns each way.
set limit 0.15

set corner $::env(CORNER)
switch $corner {
  slow { set stdcell slow_1p08V_125C; set sram slow_1p08V_125C }
  fast { set stdcell fast_1p32V_m40C; set sram fast_1p32V_m55C }
  default { error "clock_skew: unknown corner $corner" }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set part_lib $::env(PART_VIEWS)/ntff_part_$corner.lib
foreach file [list $::env(TOP_ODB) $::env(TOP_SDC) $part_lib] {
  if {![file exists $file]} {
    error "clock_skew: $file not found"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
read_liberty $part_lib
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

if {[info exists ::env(CLOCK_SKEW_FAULT)] && $::env(CLOCK_SKEW_FAULT) ne ""} {
  puts "clock_skew: planted fault from $::env(CLOCK_SKEW_FAULT)"
  source $::env(CLOCK_SKEW_FAULT)
}
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set_propagated_clock [all_clocks]

# partition insertion from the view
set text [read [open $part_lib]]
set start [string first {pin("clk")} $text]
if {$start < 0} {
  error "clock_skew: $part_lib has no clk pin"
}
set clock_pin [string range $text $start [expr {[string first {pin(} $text [expr {$start + 1}]] - 1}]]
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
  if {![regexp $pattern $clock_pin -> insertion($side)]} {
    error "clock_skew: $part_lib gives no ${side}_clock_tree_path rise for clk"
  }
}

# A pin's arrival is the midpoint of its early and late rise.
proc ::clock_skew_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "clock_skew: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set report [open $::env(CLOCK_SKEW_REPORT) w]
puts $report "# clock arrival (ns), corner $corner, $parasitics"

# top registers
set top {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [::clock_skew_arrival $pin]
  if {$cell eq "ntff_part"} {
    continue
  } elseif {[string match RM_IHPSG13_* $cell]} {
    lappend macros $arrival
  } elseif {![string match *lgcp* $cell]} {
    lappend top $arrival
  }
  puts $report [format "%-60s %-28s %.3f" [get_full_name $pin] $cell $arrival]
}
if {[llength $top] == 0} {
  error "clock_skew: no top register on clk"
}
set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
set top_min [tcl::mathfunc::min {*}$top]
set top_max [tcl::mathfunc::max {*}$top]

puts "clock_skew: corner $corner, $parasitics, partition insertion [format %.3f $insertion(min)] to [format %.3f $insertion(max)] ns (view)"
puts [format "clock_skew: top registers  %5d  %.3f to %.3f, mean %.3f" [llength $top] $top_min $top_max $top_mean]
if {[llength $macros] > 0} {
  puts [format "clock_skew: row buffer clock pins %d  %.3f to %.3f" [llength $macros] \
    [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
}

# partitions
set means [list $top_mean]
set lowest $top_min
set highest $top_max
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set pin [get_pins $name/clk]
  if {[llength $pin] != 1} {
    error "clock_skew: no pin $name/clk"
  }
  set at_pin [::clock_skew_arrival $pin]
  set first [expr {$at_pin + $insertion(min)}]
  set last [expr {$at_pin + $insertion(max)}]
  set mean [expr {($first + $last) / 2.0}]
  lappend means $mean
  set lowest [expr {min($lowest, $first)}]
  set highest [expr {max($highest, $last)}]
  puts [format "clock_skew: %-8s clk pin %.3f, registers %.3f to %.3f, mean %.3f, %+.3f from the top" \
    $name $at_pin $first $last $mean [expr {$mean - $top_mean}]]
  puts $report [format "%-60s %-28s %.3f (registers %.3f to %.3f)" $name/clk ntff_part $at_pin $first $last]
}
close $report

set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts [format "clock_skew: every register of both levels %.3f to %.3f, spread %.3f" $lowest $highest \
  [expr {$highest - $lowest}]]
if {$skew > $limit} {
  puts [format "clock_skew: FAIL, the means of the top and the partitions spread by %.3f ns, over %.3f" $skew $limit]
  exit 1
}
puts [format "clock_skew: PASS, the means of the top and the partitions spread by %.3f ns, within %.3f" $skew $limit]
