# Partition clock trunk
source $::env(NTFF_ROOT)/flow/ntff_top/clock_trunk.tcl

# Registers left on the tree's last branch nets, onto leaf buffers
source $::env(NTFF_ROOT)/flow/ntff_top/clock_sinks.tcl

# Clock nets over the kit's fanout limit of 8
# The tree builder leaves the root of the small pclk tree driving 16 leaf buffers. Each group of
# eight loads gets a buffer of its own, so every branch gains the same stage.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set name [$net getName]
  for {set k 0} {$k < [llength $loads]} {incr k 8} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net $name -load_pins [lrange $loads $k [expr {$k + 7}]] \
      -buffer_name [regsub -all {[^A-Za-z0-9_]} $name _]_split_$k
  }
}
detailed_placement

# Port budgets against the built tree, then repair
# The SDC is read again now that at_mean_arrival can find the registers' clock arrival.
set ::clock_tree_built 1
source $::env(NTFF_TOP_SDC)
repair_timing_helper
detailed_placement

# new tree and repair cells onto the grid
global_connect
