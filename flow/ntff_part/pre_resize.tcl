# The phasor unit's fence holds for global placement only. Cells that the repairs add join no
# group, and the legalizer would keep them out of it (DPL-0036 on the SRAM output buffers).
set block [ord::get_db_block]
odb::dbGroup_destroy [$block findGroup phasor]
odb::dbRegion_destroy [$block findRegion phasor]

source [file join [file dirname [info script]] .. common sram_outputs.tcl]
