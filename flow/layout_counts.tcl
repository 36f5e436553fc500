# Cells, hold buffers and clock trees of a routed layout, with the insertion at one corner

source [file join [file dirname [info script]] cell_classes.tcl]

proc stop {message} {
  puts "Error: layout counts: $message"
  exit 1
}

proc stats {values} {
  if {![llength $values]} {
    return [list 0 - - -]
  }
  set sum [tcl::mathop::+ 0.0 {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

proc line {label value {note ""}} {
  set text [format "%-52s %9s" $label $value]
  if {$note ne ""} {
    append text "  $note"
  }
  puts $::report $text
}

# Minimum, mean and maximum, with the mean one decimal finer than the extremes
proc stats_line {label values decimals} {
  lassign [stats $values] count low mean high
  if {!$count} {
    line $label 0
    return
  }
  set extreme "%.${decimals}f"
  set fine "%.[expr {$decimals + 1}]f"
  line $label $count [format "min $extreme, mean $fine, max $extreme" $low $mean $high]
}

proc tally {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts $name
  }
  set parts {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend parts "$name $count"
  }
  return [join $parts ", "]
}

# Inputs
set corner $::env(COUNTS_CORNER)
if {$corner ni {ss ff}} {
  stop "corner $corner is neither ss nor ff"
}
foreach input {COUNTS_LAYOUT COUNTS_SDC COUNTS_SPEF} {
  if {![file isfile $::env($input)] || [file size $::env($input)] == 0} {
    stop "no file at $::env($input) ($input)"
  }
}

# One corner's libraries alone, as the hand-off models are made
foreach library $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
if {[file extension $::env(COUNTS_LAYOUT)] eq ".odb"} {
  read_db $::env(COUNTS_LAYOUT)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(COUNTS_LAYOUT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Structure
if {[catch {
  set networks [dict create]
  foreach clock {clk axil_clk} {
    dict set networks $clock [clock_network $clock]
  }
  set classes [cell_classes [dict values $networks]]
  set hold_classes [dict create]
  set endpoint_sets [dict create]
  set sources {}
  dict for {name class} $classes {
    if {$class eq "hold"} {
      set inst [$block findInst $name]
      dict set hold_classes $name [hold_class $inst]
      dict set endpoint_sets $name [lsort [dict keys [hold_endpoints $inst]]]
      if {[dict get $hold_classes $name] eq "scan-in"} {
        lappend sources [chain_source $inst]
      }
    }
  }
} message]} {
  stop $message
}
if {![dict size $hold_classes]} {
  stop "no hold buffers (hold*) in $::env(COUNTS_LAYOUT)"
}

set report [open $::env(COUNTS_REPORT) w]

# The structure is the same at both corners, so only the slow corner's report has it.
if {$corner eq "ss"} {
  puts $report "Layout counts of $::env(COUNTS_LAYOUT)"
  puts $report ""

  # Cells by class
  set names [dict create]
  set masters [dict create]
  set kinds [dict create]
  dict for {name class} $classes {
    set inst [$block findInst $name]
    dict lappend names $class $name
    dict lappend masters $class [[$inst getMaster] getName]
    dict lappend kinds $class [inst_kind $inst]
  }
  set count [dict create]
  foreach class {hold input_delay rebuffer register_tree early_branch sram_clock lockup clock_gate flop
      other_buffer logic spare sram fill tap} {
    dict set count $class [expr {[dict exists $names $class] ? [llength [dict get $names $class]] : 0}]
  }
  set standard [expr {[dict size $classes] - [dict get $count sram] - [dict get $count fill] - [dict get $count tap]}]
  set tree_by_clock {}
  foreach clock {clk axil_clk} {
    set tree_count 0
    foreach entry [dict get $networks $clock cells] {
      if {[lindex $entry 2] eq "tree"} {
        incr tree_count
      }
    }
    lappend tree_by_clock "$clock $tree_count"
  }
  line "standard cells after layout" $standard
  line "  hold buffers (hold*)" [dict get $count hold]
  line "  input hold delay (input_delay_*)" [dict get $count input_delay]
  line "  repair buffers (rebuffer*)" [dict get $count rebuffer] [tally [dict get $kinds rebuffer]]
  line "  register tree buffers and inverters" [dict get $count register_tree] [join $tree_by_clock ", "]
  line "  early branch buffers (port_clock_*)" [dict get $count early_branch]
  line "  SRAM clock buffers (sram_clock_*)" [dict get $count sram_clock]
  line "  scan lockup latches (scan_lockup_*)" [dict get $count lockup]
  line "  clock gates" [dict get $count clock_gate]
  line "  flops" [dict get $count flop]
  line "  other buffers" [dict get $count other_buffer]
  line "  logic" [dict get $count logic] "inverters and ties included"
  line "  spare cells and their ties (spare_*)" [dict get $count spare] \
    [expr {[dict get $count spare] ? [tally [lmap master [dict get $masters spare] {regsub {_ASAP7_75t_.*$} $master {}}]] : ""}]
  line "SRAMs" [dict get $count sram]
  set fill_masters [lmap master [concat [dict get $masters fill] [dict get $masters tap]] {
    regsub {_ASAP7_75t_.*$} $master {}
  }]
  line "fill and tap cells, excluded" [expr {[dict get $count fill] + [dict get $count tap]}] [tally $fill_masters]
  puts $report ""

  # Hold buffers by endpoint
  set groups [dict create scan-in {} functional {} sram {} other {} mixed {}]
  set endpoint_kinds [dict create other {} mixed {}]
  dict for {name class} $hold_classes {
    dict lappend groups $class $name
    if {$class in {other mixed}} {
      dict lappend endpoint_kinds $class [join [dict get $endpoint_sets $name] " and "]
    }
  }
  line "hold buffers by endpoint" [dict size $hold_classes]
  line "  scan-in (SI of a scan flop)" [llength [dict get $groups scan-in]] "chains driven by [tally $sources]"
  line "  functional (other data pins of a flop)" [llength [dict get $groups functional]]
  line "  SRAM inputs" [llength [dict get $groups sram]]
  line "  other" [llength [dict get $groups other]] [tally [dict get $endpoint_kinds other]]
  line "  mixed" [llength [dict get $groups mixed]] [tally [dict get $endpoint_kinds mixed]]
  puts $report ""

  # Clock trees
  foreach clock {clk axil_clk} {
    set network [dict get $networks $clock]
    puts $report "clock $clock (buffers, inverters and clock gates each count as a level)"
    foreach branch {tree early sram} label {"register tree" "early branches" "SRAM clock buffers"} {
      set levels {}
      set leaves [dict create]
      set gated_count 0
      foreach sink [dict get $network sinks] {
        lassign $sink iterm kind level sink_branch gated
        if {$sink_branch eq $branch} {
          lappend levels $level
          dict set leaves [[$iterm getNet] getName] [llength [loads_of [$iterm getNet]]]
          incr gated_count $gated
        }
      }
      if {![llength $levels]} {
        continue
      }
      stats_line "  clock pins below the $label, levels" $levels 0
      line "    of which behind a clock gate" $gated_count
      stats_line "  leaf nets of the $label, fanout" [dict values $leaves] 0
      set cells {}
      foreach entry [dict get $network cells] {
        if {[lindex $entry 2] eq $branch} {
          lappend cells [[[lindex $entry 0] getMaster] getName]
        }
      }
      line "  buffers and inverters of the $label" [llength $cells] [tally $cells]
    }
    set gates [lmap entry [dict get $network gates] {[[lindex $entry 0] getMaster] getName}]
    line "  clock gates" [llength $gates] [tally $gates]
    set drivers {}
    foreach entry [dict get $network idle] {
      foreach iterm [[lindex $entry 0] getITerms] {
        lappend drivers [[$iterm getInst] getName]
      }
    }
    set shown [join [lrange $drivers 0 7] ", "]
    if {[llength $drivers] > 8} {
      append shown ", ..."
    }
    line "  clock cells that drive nothing" [llength $drivers] $shown
    set lengths [dict create tree 0 early 0 sram 0]
    foreach entry [dict get $network nets] {
      lassign $entry net branch
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        dict incr lengths $branch [$wire getLength]
      } elseif {[llength [loads_of $net]]} {
        stop "clock net [$net getName] of $clock has no routed wire"
      }
    }
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    set parts {}
    foreach branch {tree early sram} label {"register tree" "early branches" "SRAM clock buffers"} {
      if {[dict get $lengths $branch] > 0} {
        lappend parts [format "$label %.1f" [expr {double([dict get $lengths $branch]) / $dbu}]]
      }
    }
    line "  routed clock wire (um)" [format %.1f [expr {double($total) / $dbu}]] [join $parts ", "]
    puts $report ""
  }
}

# Insertion
# The flow's own extraction, read at this corner alone. The constraints' OCV derate
# is taken off, so early and late arrivals are the same.
set ::clock_tree_built 1
read_sdc $::env(COUNTS_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(COUNTS_SPEF)

# Only drivers of nets that nothing loads may lack parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation match unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation match partial]} {
  stop "no parasitic annotation counts read from $::env(COUNTS_SPEF)"
}
set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
if {[llength $listed] != 2 * ($unannotated + $partial)} {
  stop "[expr {[llength $listed] / 2}] of [expr {$unannotated + $partial}] drivers without parasitics listed"
}
foreach {match name} $listed {
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {$net ne "NULL" && [llength [loads_of $net]]} {
    stop "$name drives [llength [loads_of $net]] pins without parasitics from $::env(COUNTS_SPEF)"
  }
}

set corner_name [string toupper $corner]
puts $report "insertion at $corner_name, ps, from the flow's extraction ([file tail $::env(COUNTS_SPEF)])"
foreach clock {clk axil_clk} {
  set arrivals [dict create]
  foreach sink [dict get $networks $clock sinks] {
    lassign $sink iterm kind level branch gated
    set pin [sta::db_to_sta_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
      stop "no clock arrival at [get_full_name $pin] ($arrival)"
    }
    dict lappend arrivals $branch $arrival
  }
  foreach branch {tree early sram} label {"register tree" "early branches" "SRAM clock buffers"} {
    if {[dict exists $arrivals $branch]} {
      stats_line "  $clock below the $label" [dict get $arrivals $branch] 0
    }
  }
}
puts $report ""
close $report
