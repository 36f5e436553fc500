# Timing of the clock gates' enables and of the SRAM reads behind their gates, at one corner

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
puts $report "Clock gates at [string toupper $corner], ps, from [file tail $::env(GATE_SPEF)]"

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

# Every other gate, worst first
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact -index 0 $gates $name] >= 0} {
    continue
  }
  set enable [get_pins $name/ENA]
  set setup [worst [list report_checks -to $enable -path_delay max -digits 1]]
  set hold [worst [list report_checks -to $enable -path_delay min -digits 1]]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    puts "Error: gate timing: no enable figure for $name ($setup, $hold)"
    exit 1
  }
  lappend others [list $name $setup $hold]
}
puts $report ""
puts $report "[llength $others] register clock gates, ENA setup and hold"
foreach kind {setup hold} index {1 2} {
  set sorted [lsort -real -index $index $others]
  puts $report "  worst $kind: [join [lmap entry [lrange $sorted 0 4] {format {%s %.1f} [lindex $entry 0] [lindex $entry $index]}] {, }]"
}

# Enables that come from input ports
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enables [sta::db_to_sta_pin [$inst findITerm ENA]]
  }
}
if {[llength $enables] != [llength $gates] + [llength $others]} {
  puts "Error: gate timing: [llength $enables] enable pins for [expr {[llength $gates] + [llength $others]}] gates"
  exit 1
}
puts $report ""
foreach kind {max min} label {setup hold} {
  set slack [worst [list report_checks -from [all_inputs] -to $enables -path_delay $kind -digits 1]]
  if {$slack eq ""} {
    set slack "no path"
  }
  puts $report "from an input port to a gate enable, worst $label: $slack"
}

# Reads of the macros into registers
set reads [concat [get_pins -quiet *u_macro/rdata_out*] [get_pins -quiet *u_macro/rd_out*]]
puts $report ""
puts $report [format "worst setup from the macro read data: %.1f" [worst [list report_checks -through $reads -path_delay max -digits 1]]]
puts $report [format "worst hold at the macro inputs: %.1f" [worst [list report_checks -to [get_pins -quiet *u_macro/*_in*] -path_delay min -digits 1]]]

# The state RAMs' read rests on a typical view with a 10% late derate. The same
# report with 30% shows what the append loop keeps if the view is that far off.
set_timing_derate -late 1.30 -cell_delay [get_lib_cells */fakeregfile_128x64]
puts $report [format "worst setup from the state RAM read data with a 30%% late derate: %.1f" \
  [worst [list report_checks -through [get_pins -quiet *u_state_ram.u_macro/rdata_out*] -path_delay max -digits 1]]]
close $report
