# Partitions, row buffers and pins from the floorplan generator
set floorplan_tcl $::env(RESULTS_DIR)/2_2_floorplan_top.tcl
exec $::env(PYTHON_EXE) $::env(NTFF_ROOT)/scripts/floorplan_top.py tcl \
  --part-lef $::env(PART_VIEWS)/ntff_part.lef --out $floorplan_tcl
source $floorplan_tcl
