# Slack of a placed ntff_top at both corners, with placement parasitics and the partition's views

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set views $::env(PART_VIEWS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $views/ntff_part_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/ntff_part_fast.lib
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
# the top's wire values, fitted to its extraction
source [file dirname [info script]]/layer_rc.tcl
estimate_parasitics -placement

# summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# worst paths of each clock, one for each endpoint
foreach group {clk pclk asynchronous} {
  report_checks -path_delay max -corner slow -path_group $group -group_path_count 15 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -corner slow -path_group clk -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end
