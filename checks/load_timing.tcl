# Layout, both corners, constraints and parasitics for the timing checks

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# A DEF, or a database of the flow's own stages (such as 4_cts.odb)
if {![file exists $::env(CHECK_LAYOUT)]} {
  puts "FAIL  $::env(CHECK_NAME): no layout at $::env(CHECK_LAYOUT)"
  exit 1
}
if {[file extension $::env(CHECK_LAYOUT)] eq ".odb"} {
  read_db $::env(CHECK_LAYOUT)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_LAYOUT)
}

# A clock port that drives flops directly has no tree yet
foreach clock_port {clk axil_clk} {
  set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock_port]] -filter "direction == input"]]
  if {$fanout > 64} {
    puts "FAIL  $::env(CHECK_NAME): $clock_port drives $fanout pins directly, so $::env(CHECK_LAYOUT) has no clock tree"
    exit 1
  }
}

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics: extracted where a SPEF is given, else estimated from the placement
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "FAIL  $::env(CHECK_NAME): no parasitics at $::env(CHECK_SPEF)"
    exit 1
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
