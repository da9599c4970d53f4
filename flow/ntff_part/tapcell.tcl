# Keep-outs around the SRAMs
# The rows are cut back and a hard blockage covers the same ring, because the global
# placer ignores missing rows and would leave cells in it until legalization.
set halo $::env(NTFF_PART_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($unit) - $halo}] [expr {[$box yMin] / double($unit) - $halo}] \
    [expr {[$box xMax] / double($unit) + $halo}] [expr {[$box yMax] / double($unit) + $halo}]]
  create_blockage -region $region -inst [$inst getName]
}
