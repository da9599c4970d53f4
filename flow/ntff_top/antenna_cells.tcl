# Antenna diodes at the partitions and the row buffers
# The partition's abstract carries no antenna data, so the router's check sees neither the gates
# behind a partition input nor the partition's driver on a net that leaves it, and an SRAM's own
# wire is not counted either. A diode goes beside every partition and row-buffer input that no tie
# cell drives (a tie beside the pin is a diode already), beside every gate that they drive and beside
# every gate that an input port drives (flow/common/diodes.tcl), then the cells are legalized.
source $::env(NTFF_ROOT)/flow/common/diodes.tcl
ntff_diodes antenna

detailed_placement
check_placement -verbose
global_connect
