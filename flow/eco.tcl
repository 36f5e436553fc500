# Timing ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set stage_start [clock seconds]

# Extracted parasitics of the routed database
# The flow extracts one file, and both corners read it.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_input.spef
}

proc eco_figures {} {
  list \
    setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

proc eco_log {label figures} {
  puts [format "eco: %-10s setup %8s ps, hold %8s ps, slew %d, capacitance %d, fanout %d" $label \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] \
    [dict get $figures capacitance] [dict get $figures fanout]]
}

set before [eco_figures]
eco_log "before" $before
report_tns -max
report_tns -min

# The stage always writes its database, so a design that meets every check passes
# through unchanged and the later stages need no second path.
set design_misses [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0}]
set timing_misses [expr {[dict get $before setup] < 0 || [dict get $before hold] < 0}]
if {!$design_misses && !$timing_misses} {
  puts "eco: nothing misses, the routed database is kept as it is"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco: stage took [expr {[clock seconds] - $stage_start}] s"
  exit
}

# Cells, masters, places and nets before the repair
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair
global_route -start_incremental
if {$design_misses} {
  repair_design_helper
}
# Only the kind of slack that misses is repaired. A setup miss of 1.9 ps once
# brought hold repair to every endpoint under the hold margin as well, 1,268
# buffers on endpoints that already met hold.
if {[dict get $before setup] < 0} {
  repair_timing_helper -setup
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing_helper -hold
}
set repaired [eco_figures]
eco_log "repaired" $repaired

# Placement of new and resized cells
# Every unchanged cell is locked, so the legalizer moves only the cells that the
# repair added or resized, and their neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires
set touched [dict create]
set added 0
set changed 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
dict for {name entry} $cells_before {
  if {![dict exists $present $name]} {
    incr removed
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $added cells added, $changed resized or moved, $removed removed, $rerouted nets to route again"

# Routing of the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
puts "eco: $violations routing violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "eco: the router left $violations violations and $antennas antenna violations, see $::env(REPORTS_DIR)"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: stage took [expr {[clock seconds] - $stage_start}] s"
