# Flat timing of ntff_top with its four ntff_part copies, one mode and one corner a session

set root [file normalize [file dirname [info script]]/..]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set part_out [file normalize $::env(FLAT_PART)]
set top_out [file normalize $::env(FLAT_TOP)]
set work [file normalize $::env(FLAT_WORK)]
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_MAX)] ? $::env(FLAT_UNANNOTATED_MAX) : 10}]
set placements {u_part0 u_part1 u_part2 u_part3}
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc finish {} {
  if {[llength $::failures]} {
    puts ""
    foreach text $::failures {
      puts "FAIL: $text"
    }
    puts "FLAT_STA FAIL $::mode $::corner: [llength $::failures] problems"
    exit 1
  }
  puts "FLAT_STA PASS $::mode $::corner"
  exit 0
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# corner files
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set corner_name fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "corner $corner is neither slow nor fast"
    finish
  }
}
set libs [list $platform/lib/sg13g2_stdcell_$corner_name.lib \
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_corner.lib \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib]
set part_netlist $part_out/layout/final.v
set top_netlist $top_out/layout/final.v
# The corner and mode as sign-off names them, for constraints that differ by corner
set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_MODE) $mode
set part_spef $part_out/parasitics/$corner_name.spef
set top_spef $top_out/parasitics/$corner_name.spef
set top_sdc $root/constraints/ntff_top_$mode.sdc
set part_sdc $root/constraints/ntff_part_$mode.sdc
# planted faults replace either constraint file
if {[info exists ::env(FLAT_TOP_SDC)]} {
  set top_sdc [file normalize $::env(FLAT_TOP_SDC)]
}
if {[info exists ::env(FLAT_PART_SDC)]} {
  set part_sdc [file normalize $::env(FLAT_PART_SDC)]
}

puts "flat timing: mode $mode, corner $corner_name"
foreach file [concat $libs [list $part_netlist $top_netlist $part_spef $top_spef $top_sdc $part_sdc]] {
  if {![file readable $file]} {
    fail "missing $file"
  } else {
    puts "  [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]  $file"
  }
}
if {[llength $failures]} {
  finish
}

# netlists
foreach lib $libs {
  read_liberty $lib
}
read_verilog $part_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [catch {link_design ntff_top} message]
set link_log [sta::redirect_string_end]
if {$linked || !$message} {
  fail "link_design ntff_top: $message $link_log"
  finish
}
foreach placement $placements {
  set cell [get_cells -quiet $placement]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fail "$placement is not linked to the ntff_part netlist"
  }
}
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
puts "leaf instances without a Liberty cell: [llength $unlinked]"
if {[llength $unlinked]} {
  fail "unlinked instances: [lrange $unlinked 0 9]"
}
if {[llength $failures]} {
  finish
}

# parasitics
# The layouts are flat, and their names hold slashes. Sign-off's SPEF then uses '|' as divider,
# which the verilog reader's names do not match, so we escape every slash and go back to '/'.
proc prepare_spef {source target} {
  set stream [open $source]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\*DIVIDER\s+(\S)} $text -> divider]} {
    error "$source has no *DIVIDER"
  }
  if {$divider ne "/"} {
    regsub -all {([^\\])/} $text {\1\\/} text
    regsub -line {^\*DIVIDER .*$} $text {*DIVIDER /} text
  }
  set stream [open $target w]
  puts -nonewline $stream $text
  close $stream
}

# One SPEF section: header values, name map and the D_NET blocks that keep says to keep,
# each as {name {conn lines} {cap lines} {res lines} total}.
proc read_spef_nets {path keep} {
  set header {}
  set names {}
  set nets {}
  set section ""
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    # Tokens by regexp, never as Tcl lists, which would eat the SPEF's backslashes.
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match //* $line]} continue
    switch -glob -- [lindex $words 0] {
      *D_NET {
        set net [list [lindex $words 1] {} {} {} [lindex $words 2]]
        set section conn
        continue
      }
      *CONN {
        set section conn
        continue
      }
      *CAP {
        set section cap
        continue
      }
      *RES {
        set section res
        continue
      }
      *END {
        if {[{*}$keep $net $names]} {
          lappend nets $net
        }
        set section ""
        continue
      }
      *NAME_MAP {
        set section names
        continue
      }
      *PORTS {
        set section ports
        continue
      }
    }
    switch $section {
      names {
        dict set names [lindex $words 0] [lindex $words 1]
      }
      conn {
        lset net 1 [concat [lindex $net 1] [list $words]]
      }
      cap {
        lset net 2 [concat [lindex $net 2] [list $words]]
      }
      res {
        lset net 3 [concat [lindex $net 3] [list $words]]
      }
      "" {
        if {[regexp {^\s*\*(\w+)\s+(.*?)\s*$} $line -> key value]} {
          dict set header $key $value
        }
      }
    }
  }
  close $stream
  return [list $header $names $nets]
}

proc spef_unit {header key} {
  set prefixes {F 1e-15 P 1e-12 N 1e-9 U 1e-6 M 1e-3 K 1e3}
  if {![dict exists $header $key] || ![regexp {^([\d.eE+-]+)\s+([A-Z]?)(F|OHM|S)$} [dict get $header $key] -> value prefix]} {
    error "unreadable *$key in a SPEF header"
  }
  expr {$value * ($prefix eq "" ? 1.0 : [dict get $prefixes $prefix])}
}

proc unmap {names token} {
  if {[regexp {^(\*\d+)(.*)$} $token -> key rest] && [dict exists $names $key]} {
    return [dict get $names $key]$rest
  }
  return $token
}

proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc is_port_net {net names} {
  foreach line [lindex $net 1] {
    if {[lindex $line 0] eq "*P"} {
      return 1
    }
  }
  return 0
}

proc is_boundary_net {net names} {
  foreach line [lindex $net 1] {
    if {[lindex $line 0] eq "*I"} {
      set instance [lindex [split [unmap $names [lindex $line 1]] :] 0]
      if {$instance in $::placements} {
        return 1
      }
    }
  }
  return 0
}

# A top net that reaches a partition pin gets only the top's wire from sign-off's SPEF, and the
# timer would leave out the wire inside the copy and the top's wire delay to the loads there.
# We join each such net with the copy's own port net at the pin and read the result last.
proc write_boundary_spef {part_path top_path target} {
  lassign [read_spef_nets $part_path is_port_net] part_header part_names part_nets
  lassign [read_spef_nets $top_path is_boundary_net] top_header top_names top_nets
  foreach header [list $part_header $top_header] {
    if {[dict get $header DELIMITER] ne ":"} {
      error "SPEF delimiter [dict get $header DELIMITER] is not ':'"
    }
  }
  # the partition's values in the top's units
  set cap_scale [expr {[spef_unit $part_header C_UNIT] / [spef_unit $top_header C_UNIT]}]
  set res_scale [expr {[spef_unit $part_header R_UNIT] / [spef_unit $top_header R_UNIT]}]

  # partition port nets by port
  set port_nets {}
  foreach net $part_nets {
    set ports {}
    foreach line [lindex $net 1] {
      if {[lindex $line 0] eq "*P"} {
        lappend ports [unmap $part_names [lindex $line 1]]
      }
    }
    if {[llength $ports] == 1} {
      dict set port_nets [plain [lindex $ports 0]] $net
    }
  }

  set stream [open $target w]
  foreach key {SPEF DESIGN DATE VENDOR PROGRAM VERSION DESIGN_FLOW DIVIDER DELIMITER BUS_DELIMITER T_UNIT C_UNIT R_UNIT L_UNIT} {
    if {[dict exists $top_header $key]} {
      puts $stream "*$key [dict get $top_header $key]"
    }
  }
  set merged 0
  set missing {}
  foreach net $top_nets {
    set name [unmap $top_names [lindex $net 0]]
    set next 1000000
    set rename {}
    set conn {}
    set pieces {}

    # top side
    foreach line [lindex $net 1] {
      set pin [unmap $top_names [lindex $line 1]]
      lassign [split $pin :] instance port
      if {[lindex $line 0] eq "*I" && $instance in $::placements} {
        dict set rename $pin $name:[incr next]
        if {[dict exists $port_nets [plain $port]]} {
          lappend pieces $instance [dict get $port_nets [plain $port]] $name:$next
        } else {
          lappend missing $pin
        }
        continue
      }
      lappend conn [lreplace $line 1 1 $pin]
    }
    set caps {}
    foreach line [lindex $net 2] {
      lappend caps [lmap token [lrange $line 1 end-1] {unmap $top_names $token}] [lindex $line end]
    }
    set resistors {}
    foreach line [lindex $net 3] {
      lappend resistors [lmap token [lrange $line 1 end-1] {unmap $top_names $token}] [lindex $line end]
    }

    # partition side, one piece for each copy's pin on the net
    foreach {instance piece port_node} $pieces {
      set local [unmap $part_names [lindex $piece 0]]
      foreach line [lindex $piece 1] {
        set pin [unmap $part_names [lindex $line 1]]
        switch [lindex $line 0] {
          *P {
            dict set rename $instance|$pin $port_node
          }
          *I {
            dict set rename $instance|$pin $instance/$pin
            lappend conn [lreplace $line 1 1 $instance/$pin]
          }
        }
      }
      foreach section {2 3} {
        foreach line [lindex $piece $section] {
          set nodes {}
          foreach token [lrange $line 1 end-1] {
            set node [unmap $part_names $token]
            if {![dict exists $rename $instance|$node] && [string first $local: $node] == 0} {
              dict set rename $instance|$node $name:[incr next]
            }
            # A node of another net is only a coupling capacitor's far end.
            lappend nodes [expr {[dict exists $rename $instance|$node] ? [dict get $rename $instance|$node] : "$instance/$node"}]
          }
          if {$section == 2} {
            lappend caps $nodes [expr {[lindex $line end] * $cap_scale}]
          } else {
            lappend resistors $nodes [expr {[lindex $line end] * $res_scale}]
          }
        }
      }
    }

    # Coupling capacitance goes to ground at this net's end, as the reader does by default.
    set local_nodes [lmap line $conn {lindex $line 1}]
    set total 0.0
    set cap_lines {}
    foreach {nodes value} $caps {
      set own {}
      foreach node $nodes {
        set node [expr {[dict exists $rename $node] ? [dict get $rename $node] : $node}]
        if {[string first $name: $node] == 0 || $node in $local_nodes} {
          lappend own $node
        }
      }
      if {![llength $own]} continue
      lappend cap_lines "[lindex $own 0] $value"
      set total [expr {$total + $value}]
    }
    puts $stream "\n*D_NET $name $total\n*CONN"
    foreach line $conn {
      puts $stream [join $line]
    }
    puts $stream "*CAP"
    set index 0
    foreach line $cap_lines {
      puts $stream "[incr index] $line"
    }
    puts $stream "*RES"
    set index 0
    foreach {nodes value} $resistors {
      set nodes [lmap node $nodes {expr {[dict exists $rename $node] ? [dict get $rename $node] : $node}}]
      puts $stream "[incr index] [join $nodes] $value"
    }
    puts $stream "*END"
    incr merged
  }
  close $stream
  return [list $merged $missing]
}

set spef_dir $work/spef/$corner_name
file mkdir $spef_dir
set part_ready $spef_dir/ntff_part.spef
set top_ready $spef_dir/ntff_top.spef
set boundary $spef_dir/boundary.spef
if {![file exists $boundary] || [file mtime $boundary] < max([file mtime $part_spef], [file mtime $top_spef])} {
  prepare_spef $part_spef $part_ready
  prepare_spef $top_spef $top_ready
  if {[catch {write_boundary_spef $part_ready $top_ready $boundary.tmp} result]} {
    fail "joining the boundary nets: $result"
    finish
  }
  file rename -force $boundary.tmp $boundary
  puts "boundary nets joined: [lindex $result 0], partition pins without a port net: [llength [lindex $result 1]] [lrange [lindex $result 1] 0 4]"
}

proc read_parasitics {path args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} message]
  set log [sta::redirect_string_end]
  set lost [regexp -all -line {not found} $log]
  set apart [regexp -all -line {not connected to net} $log]
  puts "read_spef $args [file tail $path]: $lost names not found, $apart ports without a net outside"
  if {$failed} {
    fail "read_spef $args $path: $message"
  }
  if {$lost} {
    fail "read_spef $args $path: $lost names not found, first: [lindex [split [string trim $log] \n] 0]"
  }
}

foreach placement $placements {
  read_parasitics $part_ready -path $placement
}
read_parasitics $top_ready
read_parasitics $boundary

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver without a net or without loads (the tree's dummy loads) has nothing to annotate.
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$line eq "" || $section eq ""} continue
  set pin [get_pins -quiet $line]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  }
  lappend $section $line
}
if {$section eq ""} {
  fail "report_parasitic_annotation gave no counts"
  finish
}
puts "drivers with loads but no parasitics: [llength $unannotated], with only part: [llength $partial] (limit $unannotated_limit each)"
if {[llength $unannotated] > $unannotated_limit || [llength $partial] > $unannotated_limit} {
  fail "parasitics missing on [llength $unannotated] drivers and partly on [llength $partial]: [lrange [concat $unannotated $partial] 0 9]"
}

# constraints
# The top's budgets count from the mean clock arrival at its own registers, as in its sign-off
# run, where the copies and the SRAMs are macros. So while its SDC is read, all_registers leaves
# them out.
set own_registers_only 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_flat {*}$args]
  if {!$::own_registers_only} {
    return $found
  }
  set pins [expr {[lsearch -glob $args *_pins] >= 0}]
  set kept {}
  foreach object $found {
    set instance [expr {$pins ? [$object instance] : $object}]
    if {![string match u_part* [get_full_name $instance]] && ![string match RM_IHPSG13_* [get_property $instance ref_name]]} {
      lappend kept $object
    }
  }
  return $kept
}
set ::clock_tree_built 1
cd $root
if {[catch {source $top_sdc} message]} {
  fail "[file tail $top_sdc]: $message"
  finish
}
set own_registers_only 0
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# worst paths
# The worst path as {slack_ns "start -> end"}, or empty. The timer frees its path ends at the
# next search, so only names and numbers leave this proc.
proc worst {path_delay args} {
  set best ""
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  if {$best eq ""} {
    return ""
  }
  set start [[[$best path] start_path] pin]
  return [list [ns [$best slack]] "[get_full_name $start] -> [get_full_name [$best pin]]"]
}

puts "\n== worst slack, all paths"
foreach {check path_delay} {setup max hold min} {
  set found [worst $path_delay]
  set violating [llength [find_timing_paths -path_delay $path_delay -slack_max -0.0 -group_path_count 100000 -endpoint_path_count 1]]
  if {$found eq ""} {
    fail "no $check path at all"
    continue
  }
  lassign $found slack where
  puts [format "%-6s %9s ns  %5d failing endpoints  %s" $check $slack $violating $where]
  puts "FIGURE flat_${check}_${mode}_${corner} $slack"
  if {$slack < 0} {
    fail "$check slack $slack ns on $where"
  }
}

# partition boundaries
# A copy's own links go into or out of it. The feedthrough ports (ft_, far_, ret_scan_) carry
# the outer copy's links and scan chains across the inner one.
puts "\n== paths across partition boundaries"
puts [format "%-8s %-8s %9s %9s  %s" placement paths setup_ns hold_ns "worst setup path"]
foreach placement $placements {
  set groups [dict create into {} "out of" {} through {}]
  foreach pin [get_pins $placement/*] {
    set port [string range [get_full_name $pin] [string length $placement/] end]
    if {$port eq "clk"} continue
    if {[regexp {^(ft_|far_|ret_scan_)} $port]} {
      set class through
    } else {
      set class [expr {[get_property $pin direction] eq "input" ? "into" : "out of"}]
    }
    dict lappend groups $class $pin
  }
  foreach class {into "out of" through} {
    set pins [dict get $groups $class]
    set row {}
    set where ""
    foreach path_delay {max min} {
      set found [expr {[llength $pins] ? [worst $path_delay -through $pins] : ""}]
      if {$found eq ""} {
        lappend row "-"
        continue
      }
      lassign $found slack path
      lappend row $slack
      if {$path_delay eq "max"} {
        set where $path
      }
      if {$slack < 0} {
        fail "$placement, paths $class: [expr {$path_delay eq "max" ? "setup" : "hold"}] slack $slack ns on $path"
      }
    }
    puts [format "%-8s %-8s %9s %9s  %s" $placement $class {*}$row $where]
  }
}

# partition budgets
# The partition's own SDC is read in a scratch interpreter that only records its port delays,
# so every copy is held to exactly the budget that the partition was closed against.
proc read_budgets {sdc} {
  set reader [interp create]
  $reader eval {
    set ::delays {}
    set ::asynchronous {}
    set ::period 0
    set ::uncertainty {setup 0 hold 0}
    proc unknown {args} {
      return ""
    }
    proc get_ports {patterns} {
      return [list ports $patterns]
    }
    proc get_clocks {names} {
      return $names
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc create_clock {args} {
      set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
      foreach side {setup hold} {
        if {"-$side" in $args} {
          dict set ::uncertainty $side [lindex $args end-1]
        }
      }
    }
    proc record {direction args} {
      set ports [lindex $args end]
      set value [lindex $args end-1]
      set sides [expr {"-max" in $args ? "max" : "-min" in $args ? "min" : "max min"}]
      foreach pattern [lindex $ports 1] {
        foreach side $sides {
          lappend ::delays [list $direction $pattern $side $value]
        }
      }
    }
    proc set_input_delay {args} {
      record input {*}$args
    }
    proc set_output_delay {args} {
      record output {*}$args
    }
    proc set_max_delay {args} {
      set from [lindex $args [expr {[lsearch $args -from] + 1}]]
      if {[lindex $from 0] eq "ports"} {
        lappend ::asynchronous {*}[lindex $from 1]
      }
    }
    rename source tcl_source
    proc source {file} {
      if {[file pathtype $file] ne "absolute"} {
        uplevel #0 [list tcl_source $file]
      }
    }
  }
  $reader eval [list cd $::root]
  $reader eval [list tcl_source $sdc]
  set result [list [$reader eval {set ::delays}] [$reader eval {set ::asynchronous}] \
    [$reader eval {set ::period}] [$reader eval {set ::uncertainty}]]
  interp delete $reader
  return $result
}

proc matches {pattern port} {
  set bus [regsub {\[\d+\]$} $port ""]
  expr {[string match $pattern $port] || [string match $pattern $bus]}
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The clock arrival that the partition's budgets count from: its register nearest the mean
# arrival, late for max paths and early for min paths, as the timer takes a reference pin.
proc reference_arrival {placement} {
  set pins {}
  foreach pin [sta::all_registers_flat -clock_pins] {
    set instance [$pin instance]
    if {![string match $placement/* [get_full_name $instance]]} continue
    if {[regexp {^RM_IHPSG13_|lgcp} [get_property $instance ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} continue
    lappend pins [list [expr {($late + $early) / 2}] $early $late]
  }
  if {![llength $pins]} {
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 0}]] / [llength $pins]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $pins {list [expr {abs([lindex $entry 0] - $mean)}] {*}[lrange $entry 1 2]}]] 0]
  return [list $mean {*}[lrange $nearest 1 2]]
}

# worst arrival (inputs) or required time (outputs) at the pin, on the copy's side of it
proc pin_times {pin placement} {
  set direction [get_property $pin direction]
  set leaves {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || ![string match $placement/* [get_full_name $other]]} continue
    set other_direction [get_property $other direction]
    if {($direction eq "input" && $other_direction eq "input") || ($direction eq "output" && $other_direction eq "output")} {
      lappend leaves $other
    }
  }
  $iterator finish
  set late ""
  set early ""
  foreach leaf $leaves {
    foreach edge {rise fall} {
      set max_arrival [get_property $leaf arrival_max_$edge]
      set min_arrival [get_property $leaf arrival_min_$edge]
      set max_slack [get_property $leaf slack_max_$edge]
      set min_slack [get_property $leaf slack_min_$edge]
      # Only arrivals that reach a timed endpoint count; scan data in functional mode reaches none.
      if {[finite $max_arrival] && [finite $max_slack]} {
        set value [expr {$direction eq "input" ? $max_arrival : $max_arrival + $max_slack}]
        if {$late eq "" || ($direction eq "input" ? $value > $late : $value < $late)} {
          set late $value
        }
      }
      if {[finite $min_arrival] && [finite $min_slack]} {
        set value [expr {$direction eq "input" ? $min_arrival : $min_arrival - $min_slack}]
        if {$early eq "" || ($direction eq "input" ? $value < $early : $value > $early)} {
          set early $value
        }
      }
    }
  }
  return [list $late $early]
}

puts "\n== partition port budgets (the partition's [file tail $part_sdc], one set for all four copies)"
if {[catch {read_budgets $part_sdc} budgets]} {
  fail "reading [file tail $part_sdc]: $budgets"
  finish
}
lassign $budgets delays asynchronous period uncertainty
if {![llength $delays] || $period <= 0} {
  fail "[file tail $part_sdc] gave no port delays or no period"
  finish
}
set references {}
foreach placement $placements {
  set reference [reference_arrival $placement]
  if {$reference eq ""} {
    fail "$placement: no register with a propagated clock"
    continue
  }
  dict set references $placement $reference
  lassign $reference mean early late
  puts [format "%s: mean clock arrival %.3f ns, reference register early %.3f, late %.3f" $placement $mean $early $late]
}


# Each row is one port or bus, worst over its bits and the four copies, counted from the
# reference edge. An input's arrival must be at most the SDC's -max and at least its -min. An
# output's required time must be at least period - setup uncertainty - (-max), and its hold
# requirement at most hold uncertainty - (-min).
proc keep {bus field value placement worse} {
  upvar rows rows
  if {$value eq ""} return
  if {![dict exists $rows $bus $field] || [expr "$value $worse [dict get $rows $bus $field]"]} {
    dict set rows $bus $field $value
    dict set rows $bus ${field}_at $placement
  }
}

proc count {bus field} {
  upvar rows rows
  dict set rows $bus $field [expr {[dict exists $rows $bus $field] ? [dict get $rows $bus $field] + 1 : 1}]
}

set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty [dict get $uncertainty hold]
set rows {}
set timed 0
foreach placement [dict keys $references] {
  lassign [dict get $references $placement] mean early_reference late_reference
  foreach pin [get_pins $placement/*] {
    set port [string range [get_full_name $pin] [string length $placement/] end]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    set bus [regsub {\[\d+\]$} $port ""]
    dict set rows $bus direction $direction
    dict set rows $bus kind budget
    foreach pattern $asynchronous {
      if {[matches $pattern $port]} {
        dict set rows $bus kind asynchronous
      }
    }
    foreach delay $delays {
      lassign $delay delay_direction pattern side value
      if {$delay_direction eq $direction && [matches $pattern $port]} {
        dict set rows $bus $side $value
      }
    }
    if {[dict get $rows $bus kind] ne "budget"} continue
    if {![dict exists $rows $bus max] || ![dict exists $rows $bus min]} {
      dict set rows $bus kind "no budget"
      continue
    }
    lassign [pin_times $pin $placement] late early
    set late [expr {$late eq "" ? "" : $late - $late_reference}]
    set early [expr {$early eq "" ? "" : $early - $early_reference}]
    count $bus bits
    if {$late ne "" || $early ne ""} {
      count $bus timed
      incr timed
    }
    if {$direction eq "input"} {
      keep $bus setup $late $placement >
      keep $bus hold $early $placement <
    } else {
      keep $bus setup $late $placement <
      keep $bus hold $early $placement >
    }
  }
}

puts [format "%-16s %-4s %6s %9s %9s %-8s %9s %9s %-8s %s" port dir timed setup_ns budget at hold_ns budget at status]
set overruns 0
foreach bus [lsort [dict keys $rows]] {
  set row [dict get $rows $bus]
  set direction [expr {[dict get $row direction] eq "input" ? "in" : "out"}]
  if {[dict get $row kind] ne "budget"} {
    puts [format "%-16s %-4s %6s %s" $bus $direction - [dict get $row kind]]
    continue
  }
  if {$direction eq "in"} {
    set setup_budget [dict get $row max]
    set hold_budget [dict get $row min]
  } else {
    set setup_budget [expr {$period - $setup_uncertainty - [dict get $row max]}]
    set hold_budget [expr {$hold_uncertainty - [dict get $row min]}]
  }
  set status ok
  set cells {}
  foreach {field budget over} [list setup $setup_budget [expr {$direction eq "in" ? ">" : "<"}] \
                                    hold $hold_budget [expr {$direction eq "in" ? "<" : ">"}]] {
    if {![dict exists $row $field]} {
      lappend cells - [format %.3f $budget] -
      continue
    }
    set value [dict get $row $field]
    lappend cells [format %.3f $value] [format %.3f $budget] [dict get $row ${field}_at]
    if {$over eq ">" ? $value > $budget : $value < $budget} {
      set status OVER
      fail "$bus ($direction) $field uses [format %.3f $value] ns at [dict get $row ${field}_at] against a budget of [format %.3f $budget] ns"
    }
  }
  if {![dict exists $row timed]} {
    set status "no timed path"
  }
  puts [format "%-16s %-4s %6s %9s %9s %-8s %9s %9s %-8s %s" $bus $direction \
    "[expr {[dict exists $row timed] ? [dict get $row timed] : 0}]/[dict get $row bits]" {*}$cells $status]
}
puts "timed port bits over the four copies: $timed"
if {!$timed} {
  fail "no partition port has a timed arrival or required time"
}

finish
