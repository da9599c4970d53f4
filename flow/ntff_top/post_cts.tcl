# Port budgets against the built tree, then repair
# The SDC is read again now that at_mean_arrival can find the registers' clock arrival.
set ::clock_tree_built 1
source $::env(NTFF_TOP_SDC)
repair_timing_helper
detailed_placement

# new tree and repair cells onto the grid
global_connect
