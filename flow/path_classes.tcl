# Worst setup and hold slack of each class of path, at one corner

set corner $::env(CLASS_CORNER)
foreach library $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(CLASS_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(CLASS_SPEF)

proc worst {arguments} {
  with_output_to_variable text {report_checks {*}$arguments -digits 1 -format end}
  set slacks [regexp -all -line -inline {(-?[0-9]+\.[0-9]+)\s*\(?(?:VIOLATED|MET)\)?\s*$} $text]
  if {![llength $slacks]} {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]]
}

# Clock gate enables, split by what the gate drives
set macro_gates {}
set register_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_macro 0
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
  }
  if {$drives_macro} {
    lappend macro_gates [get_pins [$inst getName]/ENA]
  } else {
    lappend register_gates [get_pins [$inst getName]/ENA]
  }
}

set state_rams [get_cells -quiet {*u_state_ram.u_macro}]
set block_rams [get_cells -quiet {*u_block_ram.u_macro}]
if {[llength $state_rams] != 4 || [llength $block_rams] != 4 || [llength $register_gates] == 0 || [llength $macro_gates] != 12} {
  puts "Error: path classes: [llength $state_rams] state RAMs, [llength $block_rams] block RAMs, [llength $macro_gates] SRAM gates, [llength $register_gates] register gates"
  exit 1
}

# Each class as a name and the arguments that select its paths
set classes [list \
  "register clock gate enables" [list -to $register_gates] \
  "SRAM clock gate enables" [list -to $macro_gates] \
  "append loop, from the state RAMs" [list -from $state_rams] \
  "into the state RAMs" [list -to $state_rams] \
  "from the block RAMs" [list -from $block_rams] \
  "into the block RAMs" [list -to $block_rams] \
  "triangle inputs" [list -from [get_ports {tri_valid tri_data[*]}]] \
  "tri_ready" [list -to [get_ports tri_ready]] \
  "write master inputs" [list -from [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]] \
  "write master outputs" [list -to [get_ports m_axi_* -filter "direction == output"]] \
  "register slave" [list -through [get_ports s_axil_*]] \
  "from clk into axil_clk" [list -from [get_clocks clk] -to [get_clocks axil_clk]] \
  "from axil_clk into clk" [list -from [get_clocks axil_clk] -to [get_clocks clk]] \
  "into setup" [list -to [get_cells {u_binning.u_setup.*}]] \
  "into the walker and lanes" [list -to [get_cells {u_binning.u_walker.*}]] \
  "into the banks" [list -to [get_cells {u_list_builder.g_bank*}]] \
  "into the write queue" [list -to [get_cells {u_list_builder.u_writer.*}]] \
  "every path" {}]

set report [open $::env(CLASS_REPORT) w]
puts $report "Worst slack by class at [string toupper $corner], ps, from [file tail $::env(CLASS_SPEF)]"
puts $report [format "%-36s %9s %9s" class setup hold]
foreach {name arguments} $classes {
  set setup [worst [concat $arguments -path_delay max]]
  set hold [worst [concat $arguments -path_delay min]]
  puts $report [format "%-36s %9s %9s" $name $setup $hold]
}
close $report
