# Power grid of ntff_top (the flow runs pdngen after this file)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# centre region and corridor: rails and TopMetal1 as in a partition, TopMetal2 along the whole strip
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 20.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins joined from the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells ntff_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# row buffers: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name row_buffers -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid row_buffers -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid row_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid row_buffers -layers {Metal5 TopMetal1}
