# One mode's SDC of a routed level, written out with every source resolved

foreach lib $::env(SDC_LIBERTY) {
  read_liberty $lib
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# macros with timing views
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    lappend missing [$master getName]
  }
}
if {[llength $missing]} {
  error "no Liberty cell for [lsort -unique $missing]"
}

# port budgets against the built tree
# at_mean_arrival gives a bare -clock until the tree is marked built. With the mark and the extracted
# parasitics, every port delay gets the -reference_pin that the flow and sign-off time it against.
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
write_sdc -no_timestamp $::env(SDC_OUT)

# selected commands only, under a header
if {[info exists ::env(SDC_KEEP)]} {
  set file [open $::env(SDC_OUT)]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set kept {}
  foreach line [split $text \n] {
    if {[lindex [split [string trim $line]] 0] in [concat current_design $::env(SDC_KEEP)]} {
      lappend kept [regsub -all {\s+} $line " "]
    }
  }
  set header {}
  if {[info exists ::env(SDC_HEADER)]} {
    set file [open $::env(SDC_HEADER)]
    set header [read $file]
    close $file
  }
  set file [open $::env(SDC_OUT) w]
  puts -nonewline $file $header
  puts $file [join $kept \n]
  close $file
}
