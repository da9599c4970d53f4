# ntff_top views for the hand-off: one corner's Liberty, and the LEF with the slow corner

set corner $::env(TOP_CORNER)
set views $::env(TOP_VIEWS)
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

# one corner a session
# With two corners loaded, write_timing_model gives the fast view the slow clock-to-output, which hides
# hold misses at the next level.
switch $corner {
  slow { set stdcell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set stdcell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  typ  { set stdcell_corner typ_1p20V_25C;   set sram_corner typ_1p20V_25C }
  default { error "unknown corner $corner" }
}
set part_lib $::env(PART_VIEWS)/ntff_part_$corner.lib
foreach file [list $::env(TOP_ODB) $::env(TOP_SPEF) $::env(TOP_CLOCKS) $part_lib] {
  if {![file exists $file]} {
    error "$file not found"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty ${sram}_$sram_corner.lib
read_liberty $part_lib

read_db $::env(TOP_ODB)
read_spef $::env(TOP_SPEF)

# clocks only
# The top's SDC puts a driving cell on every input, clk and pclk included, and write_timing_model would
# fold it into every arc. We take only its create_clock lines.
set sdc [open $::env(TOP_CLOCKS)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*create_clock\s} $line]} {
    eval $line
  }
}
close $sdc
if {[llength [all_clocks]] == 0} {
  error "no create_clock in $::env(TOP_CLOCKS)"
}
set_propagated_clock [all_clocks]

file mkdir $views
set lib $views/ntff_top_$corner.lib
write_timing_model -library_name ntff_top_$corner $lib

# clock insertion with the partitions' own trees
# write_timing_model leaves a macro's internal clock latency out of max_clock_tree_path, so the max
# came out as the trunk alone, about 2 ns short and below the min. We write both clock tree paths
# from report_clock_latency, which counts the partitions' own insertion.
set file [open $lib]
set text [read $file]
close $file
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  foreach {edge section} {rise {rise -> rise} fall {fall -> fall}} {
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp "$section\n.*?\n$number +$number latency\n" $report -> latency(min,$edge) latency(max,$edge)]} {
      error "no $edge latency of $name in:\n$report"
    }
  }

  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    error "$lib has no pin $name"
  }
  set end [string first "    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set pin [string range $text $start [expr {$end - 1}]]
  foreach side {min max} {
    set pattern {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
    set pattern [string map [list SIDE $side] $pattern]
    set rise [format %.5f $latency($side,rise)]
    set fall [format %.5f $latency($side,fall)]
    if {[regsub $pattern $pin "\\1$rise\\2$fall\\3" pin] != 1} {
      error "$lib: no ${side}_clock_tree_path on $name"
    }
  }
  puts "$name clock tree path (ns): rise $latency(min,rise) to $latency(max,rise), fall $latency(min,fall) to $latency(max,fall)"
  set text [string replace $text $start [expr {$end - 1}] $pin]
}
set file [open $lib w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ntff_top.lef
}
