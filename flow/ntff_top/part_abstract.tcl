# Partition views for the top: LEF and one corner's Liberty from the partition's latest database

set corner $::env(PART_CORNER)
set views $::env(PART_VIEWS)
set platform $::env(PLATFORM_DIR)
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# one corner a session
# With two corners loaded, write_timing_model gives the fast view the slow clock-to-output, which hides
# hold misses at the top.
switch $corner {
  slow { set stdcell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set stdcell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  typ  { set stdcell_corner typ_1p20V_25C;   set sram_corner typ_1p20V_25C }
  default { error "unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach lib [glob -nocomplain $sram_libs/RM_IHPSG13_2P_*_$sram_corner.lib] {
  read_liberty $lib
}

read_db $::env(PART_ODB)
source $platform/setRC.tcl

# clock only
# The partition's own SDC carries derates, port delays and a driving cell on clk, which write_timing_model
# would fold into every arc. The top applies its own, so the model sees the bare clock.
create_clock -name clk -period 10.0 [get_ports clk]

# parasitics by stage
# A routed database is read with its extracted parasitics. Placement estimates put the partition's
# clock insertion 0.5 ns under the extracted one at the slow corner, mostly on the 1.4 mm wire from
# the clk pin to the tree's root, and the top's trunk was balanced against that.
set stage [string index [file tail $::env(PART_ODB)] 0]
set spef [file rootname $::env(PART_ODB)].spef
if {$stage >= 5 && [file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

file mkdir $views
write_timing_model -library_name ntff_part_$corner $views/ntff_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ntff_part.lef
}
