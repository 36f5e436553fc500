# Timing model of the routed block at one corner
# Only that corner's libraries are loaded, because with both corners in one session
# the fast model took the slow corner's minimum period.

set corner $::env(HANDOFF_CORNER)
set library_variable [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($library_variable) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Constraints as read after the tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_func_$corner -cell_name $design $::env(HANDOFF_LIB)
