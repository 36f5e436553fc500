# Timing of the SRAM clock gates and the reads behind them, at one corner

set corner $::env(GATE_CORNER)
foreach library $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(GATE_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(GATE_SPEF)

set report [open $::env(GATE_REPORT) w]
puts $report "SRAM clock gates at [string toupper $corner], ps, from [file tail $::env(GATE_SPEF)]"

proc worst {command} {
  with_output_to_variable text $command
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

# Gates whose output drives a macro clock pin
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend gates [list [$inst getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $gates] != 12} {
  puts "Error: sram gate timing: [llength $gates] gates drive an SRAM clock pin, not 12"
  exit 1
}

puts $report [format "%-72s %9s %9s %9s %9s" gate "ENA setup" "ENA hold" "clock in" "macro clk"]
foreach entry [lsort -index 0 $gates] {
  lassign $entry gate macro_pin
  set enable [get_pins $gate/ENA]
  set setup [worst [list report_checks -to $enable -path_delay max -digits 1]]
  set hold [worst [list report_checks -to $enable -path_delay min -digits 1]]
  set clock_in [get_property [get_pins $gate/CLK] arrival_max_rise]
  set macro_clock [get_property [get_pins $macro_pin] arrival_max_rise]
  foreach value [list $setup $hold $clock_in $macro_clock] {
    if {![string is double -strict $value]} {
      puts "Error: sram gate timing: no figure for $gate ($setup, $hold, $clock_in, $macro_clock)"
      exit 1
    }
  }
  puts $report [format "%-72s %9.1f %9.1f %9.1f %9.1f" $gate $setup $hold $clock_in $macro_clock]
}

# Reads of the macros into registers
set reads [concat [get_pins -quiet *u_macro/rdata_out*] [get_pins -quiet *u_macro/rd_out*]]
puts $report ""
puts $report [format "worst setup from the macro read data: %.1f" [worst [list report_checks -through $reads -path_delay max -digits 1]]]
puts $report [format "worst hold at the macro inputs: %.1f" [worst [list report_checks -to [get_pins -quiet *u_macro/*_in*] -path_delay min -digits 1]]]
close $report
