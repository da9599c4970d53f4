# Router capacity by layer
source [file join [file dirname [info script]] layer_adjust.tcl]

# Antenna diodes beside the SRAMs' inputs, beside the gates that the SRAMs drive, and beside the
# gates that our inputs drive, since the top sees this block only as an abstract without antenna
# figures (flow/common/diodes.tcl)
source [file join [file dirname [info script]] .. common diodes.tcl]
ntff_diodes diode
detailed_placement
check_placement -verbose
global_connect
