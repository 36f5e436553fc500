# Timing repair round of a functional ECO, on the ECO's routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design repair_input.odb repair_input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/repair_input.spef
}

set block [ord::get_db_block]
set stage_start [clock seconds]
source $::env(ECO_PLAN)
set setup_target $::env(ECO_REPAIR_SETUP)
set hold_target $::env(ECO_REPAIR_HOLD)

proc repair_figures {} {
  list \
    setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]
}
proc repair_log {label figures} {
  puts [format "repair: %-9s setup %7s ps, hold %7s ps, slew %d, capacitance %d" $label \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures capacitance]]
}
set before [repair_figures]
repair_log before $before

# Cells of the start database stay as they are
# Only the ECO's own cells may be resized. Repair can add buffers, which become
# the ECO's cells too, but it can neither resize nor move a start cell.
set eco_names [dict create]
foreach cell $eco_cells {
  dict set eco_names [lindex $cell 0] 1
}
foreach register $eco_registers {
  dict set eco_names [lindex $register 0] 1
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cells_before $name [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $eco_names $name] && ![string match *FILL* $name]} {
    $inst setDoNotTouch 1
  }
}

global_route -start_incremental
if {[dict get $before setup] < $setup_target} {
  repair_timing_helper -setup -setup_margin $setup_target
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target} {
  repair_timing_helper -hold -hold_margin $hold_target
}
set repaired [repair_figures]
repair_log repaired $repaired
if {[dict get $repaired slew] > [dict get $before slew]
    || [dict get $repaired capacitance] > [dict get $before capacitance]} {
  error "repair: the round added slew or capacitance violations"
}

# Cells that the round added or resized, and the nets they touch
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setDoNotTouch 0
  if {[string match *FILL* $name]} {
    continue
  }
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
}
puts "repair: [llength $changed] cells added or resized"

# Fill comes out only around those cells, as in the ECO stage
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed 0
foreach inst $changed {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - 2000}]
  set x_high [expr {[$box xMax] + 2000}]
  set y_low [expr {[$box yMin] - $row_height}]
  set y_high [expr {[$box yMax] + $row_height}]
  foreach fill [$block getInsts] {
    if {![string match *FILL* [$fill getName]]} {
      continue
    }
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] <= $x_low || [$fill_box xMin] >= $x_high
        || [$fill_box yMax] <= $y_low || [$fill_box yMin] >= $y_high} {
      continue
    }
    odb::dbInst_destroy $fill
    incr fill_removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Start cells that moved, which must be none
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![string match *FILL* $name]
      && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    puts "repair: moved $name"
    incr moved
  }
}
if {$moved > 0} {
  error "repair: $moved cells of the start database moved"
}

# Routing of the nets of those cells
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net_name [lsort [dict keys $touched]] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: route $net_name"
}
puts "repair: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_repair_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_repair_antennas.log]
puts "repair: $violations routing violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "repair: the router left $violations violations and $antennas antenna violations"
}

set fill_before [llength [$block getInsts]]
filler_placement -prefix ECO_REPAIR_FILL_ $::env(FILL_CELLS)
puts "repair: fill cells: $fill_removed removed, [expr {[llength [$block getInsts]] - $fill_before}] placed"
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "repair: round took [expr {[clock seconds] - $stage_start}] s"
