# Before the filler cells (PRE_FILLCELL_TCL): the spare groups' room blockages go (spare_room.tcl)
set room_removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[odb::dbIntProperty_find $blockage spare_room] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr room_removed
  }
}
if {$room_removed == 0} {
  error "pre_fillcell: no spare room blockage to remove"
}
puts "pre_fillcell: $room_removed spare room blockages removed"
