# Paths into and out of the port registers that are clocked apart, at SS and FF
# One line for each group of [[timing.offset]] registers and each class of path,
# with the worst setup and hold slack, from the routed views and the functional
# constraints.

set ::clock_tree_built 1
source $::env(CHECKS_DIR)/load_timing.tcl

proc worst {args} {
  with_output_to_variable text [list report_checks {*}$args -group_path_count 1 -digits 1]
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
  if {![llength $slacks]} {
    return "-"
  }
  return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

set groups {
  ready {u_binning.u_skid.tri_ready*}
  west {u_binning.u_skid.capture_* u_binning.u_skid.marker_hold*}
  east {u_list_builder.u_writer.m_axi_*}
}
set tree_cells [get_cells -of_objects [all_registers -clock clk -clock_pins]]
set slave_cells [get_cells -of_objects [all_registers -clock axil_clk -clock_pins]]

puts [format "%-6s %-34s %9s %9s %9s %9s" group class "setup SS" "hold SS" "setup FF" "hold FF"]
foreach {group patterns} $groups {
  set cells [get_cells $patterns]
  set others [delete_from_list $tree_cells $cells]
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  set classes [list \
    "from the clk tree" [list -from [get_pins -of_objects $others -filter "is_clock"] -to $inputs] \
    "from axil_clk registers" [list -from [get_pins -of_objects $slave_cells -filter "is_clock"] -to $inputs] \
    "from input ports" [list -from [all_inputs] -to $inputs] \
    "among themselves" [list -from $cells -to $inputs] \
    "to the clk tree" [list -from $cells -to [get_pins -of_objects $others -filter "direction == input"]] \
    "to axil_clk registers" [list -from $cells -to [get_pins -of_objects $slave_cells -filter "direction == input"]] \
    "to output ports" [list -from $cells -to [all_outputs]]]
  foreach {class selection} $classes {
    set row {}
    foreach corner {slow fast} {
      lappend row [worst {*}$selection -path_delay max -corner $corner]
      lappend row [worst {*}$selection -path_delay min -corner $corner]
    }
    puts [format "%-6s %-34s %9s %9s %9s %9s" $group $class {*}[list [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3]]]
  }
}
puts "parasitics: $parasitics"
