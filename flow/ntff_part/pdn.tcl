# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and a TopMetal1 grid, which also carries the partition's supply pins
# A VDD and a VSS strap every 25.2 um keep each rail's span to 12.6 um. At twice that pitch
# the rotator and lanes dropped 1.5% on VSS, over the partition's 1.25%.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 25.2 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The stock grid never reaches the SRAMs' supply pins, which run upright on Metal4, so
# Metal5 straps cross them over the whole macro and join the TopMetal1 grid above. The
# pitch keeps at least two VDD straps over the 47 um band where the periphery's VDD! pins end.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
