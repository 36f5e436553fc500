# Power of each cell class at TT, with a sign-off run's activity of the workload

source [file join [file dirname [info script]] cell_classes.tcl]

proc stop {message} {
  puts "Error: power groups: $message"
  exit 1
}

foreach input {POWER_DEF POWER_SDC POWER_SPEF POWER_ACTIVITY} {
  if {![file isfile $::env($input)] || [file size $::env($input)] == 0} {
    stop "no file at $::env($input) ($input)"
  }
}

foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# The activity file fills an array in the sign-off's namespace and then sets every
# pin and port from it.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
with_output_to_variable annotation report_activity_annotation
puts $annotation
if {![regexp {unannotated\s+([0-9]+)} $annotation match unannotated]} {
  stop "no count of unannotated pins in the activity report"
}
if {$unannotated > 0} {
  stop "$unannotated pins have no activity from $::env(POWER_ACTIVITY)"
}

# Classes, with the hold buffers split by endpoint
set block [ord::get_db_block]
if {[catch {
  set networks [list [clock_network clk] [clock_network axil_clk]]
  set classes [cell_classes $networks]
  dict for {name class} $classes {
    if {$class eq "hold"} {
      dict set classes $name "hold [hold_class [$block findInst $name]]"
    }
  }
  foreach network $networks {
    foreach sink [dict get $network sinks] {
      lassign $sink iterm kind level branch gated
      set name [[$iterm getInst] getName]
      if {[dict get $classes $name] eq "flop"} {
        dict set classes $name [expr {$gated ? "flop gated" : "flop ungated"}]
      }
    }
    foreach entry [dict get $network idle] {
      foreach iterm [[lindex $entry 0] getITerms] {
        dict set classes [[$iterm getInst] getName] idle_clock
      }
    }
  }
} message]} {
  stop $message
}

# The timer's cells, by class. Names with brackets do not pass as patterns, so the
# cells are matched through the database instead.
set members [dict create]
foreach cell [get_cells *] {
  set class [dict get $classes [[sta::sta_to_db_inst $cell] getName]]
  if {$class ni {fill tap}} {
    dict lappend members $class $cell
  }
}

with_output_to_variable design_power {report_power -digits 4}
puts $design_power
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $design_power match design_total]} {
  stop "no total in the design's power report"
}

# Power by class, in mW
set order {{hold scan-in} {hold functional} {hold sram} {hold other} {hold mixed} input_delay rebuffer
  register_tree idle_clock early_branch sram_clock clock_gate lockup {flop gated} {flop ungated} other_buffer logic
  spare sram}
if {[llength [dict keys $members]] != [llength [lsort -unique [concat $order [dict keys $members]]]]} {
  stop "classes outside the table: [dict keys $members]"
}
set report [open $::env(POWER_REPORT) w]
puts $report "Power by cell class at TT, mW, of $::env(POWER_DEF) with $::env(POWER_ACTIVITY)"
puts $report [format "%-20s %7s %10s %10s %10s %10s" class cells internal switching leakage total]
set sums {0 0 0 0}
foreach class $order {
  if {![dict exists $members $class]} {
    continue
  }
  set cells [dict get $members $class]
  with_output_to_variable text [list report_power -instances $cells -format json -digits 6]
  set records [regexp -all -inline \
    {"internal": ([-+.0-9e]+),\s*"switching": ([-+.0-9e]+),\s*"leakage": ([-+.0-9e]+),\s*"total": ([-+.0-9e]+)} $text]
  if {[llength $records] != 5 * [llength $cells]} {
    set kept [open $::env(POWER_REPORT).unread w]
    puts $kept $text
    close $kept
    stop "[expr {[llength $records] / 5}] power records read for [llength $cells] cells of $class,\
      see $::env(POWER_REPORT).unread"
  }
  set row {0 0 0 0}
  foreach {match internal switching leakage total} $records {
    set row [lmap sum $row value [list $internal $switching $leakage $total] {expr {$sum + 1e3 * $value}}]
  }
  set sums [lmap sum $sums value $row {expr {$sum + $value}}]
  puts $report [format "%-20s %7d %10.3f %10.3f %10.3f %10.3f" $class [llength $cells] {*}$row]
}
puts $report [format "%-20s %7s %10.3f %10.3f %10.3f %10.3f" total "" {*}$sums]
puts $report [format "design total %.3f mW" [expr {1e3 * $design_total}]]
puts $report ""
if {abs([lindex $sums 3] - 1e3 * $design_total) > 0.001 * 1e3 * $design_total} {
  stop "the classes add up to [lindex $sums 3] mW, the design to [expr {1e3 * $design_total}] mW"
}

# Clock wire capacitance, in fF
set wire [dict create tree 0.0 early 0.0 sram 0.0]
foreach network $networks {
  foreach entry [dict get $network nets] {
    lassign $entry net branch
    with_output_to_variable text [list report_net -digits 4 [$net getName]]
    if {![regexp {Wire capacitance: ([0-9.]+)(-([0-9.]+))?\n} $text match low range high]} {
      stop "no wire capacitance in the report of [$net getName]"
    }
    dict set wire $branch [expr {[dict get $wire $branch] + ($range eq "" ? $low : $high)}]
  }
}
puts $report [format "clock wire capacitance, fF: register trees %.1f, early branches %.1f, SRAM clock buffers %.1f" \
  [dict get $wire tree] [dict get $wire early] [dict get $wire sram]]
close $report
