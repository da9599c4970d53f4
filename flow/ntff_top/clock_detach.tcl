# Partition clock pins off the tree builder's net
# The partitions take their clock from a trunk of our own along the corridor, built after the tree
# by clock_trunk.tcl. The tree builder would put them on one macro tree with the row buffers,
# rooted in the centre region, so they wait on a net of their own until then.
set block [ord::get_db_block]
set parked [odb::dbNet_create $block clk_partitions]
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set iterm [[$block findInst $name] findITerm clk]
  $iterm disconnect
  $iterm connect $parked
}
