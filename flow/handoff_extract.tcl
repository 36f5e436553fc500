# Parasitics of the routed block, extracted from the final DEF as the sign-off does

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Vias
# The technology LEF gives the cut layers no resistance, so they take the platform's
# wire values. Without them every via would be extracted with no resistance. Those values
# are in the libraries' units, so one corner's libraries are read first.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
source $::env(LAYER_PARASITICS_FILE)
set tech [[ord::get_db] getTech]
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  set ohms [[$tech findLayer $layer] getResistance]
  if {!($ohms > 0)} {
    puts "Error: $layer has no resistance after $::env(LAYER_PARASITICS_FILE)"
    exit 1
  }
  puts "$layer $ohms ohm"
}

# ASAP7's rules hold a single model, which serves the slow and the fast corner
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
