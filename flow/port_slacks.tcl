# Worst port slack per interface at one corner, from the routed views
# One corner is loaded at a time, because with two the fast corner takes the
# slow corner's latency on some clock paths.

set corner $::env(PORT_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}

foreach input [list $::env(PORT_LAYOUT) $::env(PORT_SPEF) $::env(PORT_SDC)] {
  if {![file exists $input]} {
    puts "FAIL  port slacks: no file $input"
    exit 1
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PORT_LAYOUT)

# The sign-off writes the constraints it timed in ns
set ::clock_tree_built 1
set ::to_ps 1
if {[info exists ::env(PORT_SDC_NS)] && $::env(PORT_SDC_NS)} {
  set_cmd_units -time ns -capacitance fF
  set ::to_ps 1000
}
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $corner $::env(PORT_SPEF)

proc worst {args} {
  with_output_to_variable text [list report_checks {*}$args -group_path_count 1 -digits 5]
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
  if {![llength $slacks]} {
    return "-"
  }
  return [format %.1f [expr {$::to_ps * [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]}]]
}

# Interfaces
set interfaces [list \
  "triangle bus" inputs [get_ports {tri_valid tri_data[*]}] \
  "triangle bus" output [get_ports tri_ready] \
  "write master" inputs [get_ports m_axi_* -filter "direction == input"] \
  "write master" outputs [get_ports m_axi_* -filter "direction == output"] \
  "register slave, irq" inputs [get_ports s_axil_* -filter "direction == input"] \
  "register slave, irq" outputs [get_ports {s_axil_* irq} -filter "direction == output"] \
  "scan, at the mean" inputs [get_ports {scan_in[*]}] \
  "scan, at the mean" outputs [get_ports {scan_out[*]}]]

set missing 0
foreach {interface direction ports} $interfaces {
  if {![llength $ports]} {
    puts "FAIL  port slacks: no ports for $interface $direction"
    exit 1
  }
  set selection [expr {$direction eq "inputs" ? [list -from $ports] : [list -to $ports]}]
  set setup [worst {*}$selection -path_delay max]
  set hold [worst {*}$selection -path_delay min]
  if {$setup eq "-" || $hold eq "-"} {
    incr missing
  }
  puts [format "slack %-2s %-20s %-7s %9s %9s" $corner $interface $direction $setup $hold]
}
if {$missing} {
  puts "FAIL  port slacks: $missing interfaces have no timed path"
  exit 1
}
puts "parasitics: $::env(PORT_SPEF)"
