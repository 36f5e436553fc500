# Functional constraints of the routed block as the timer reads them after the tree

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_RAW_SDC)

# The writer names the library of each driving cell, which is the slow corner's, so
# a session with the fast libraries alone stops at the first of those lines. The
# name is dropped to let the cell resolve in either corner.
set source_file [open $::env(HANDOFF_RAW_SDC)]
set lines [split [read -nonewline $source_file] "\n"]
close $source_file
set renamed 0
set output [open $::env(HANDOFF_OUT) w]
foreach line $lines {
  if {[string match {set_driving_cell *} $line]} {
    incr renamed [regsub { -library \S+} $line {} line]
  }
  puts $output $line
}
close $output
puts "Library names dropped from $renamed driving cells"
