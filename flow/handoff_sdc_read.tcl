# Hand-off constraints read back with one corner's libraries alone

set corner $::env(HANDOFF_CORNER)
foreach library $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_READ_SDC)
puts "PASS  hand-off constraints read with the $corner libraries alone: [llength [all_clocks]] clocks,\
 [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
