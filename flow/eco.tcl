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
# Hold counts as missed below the repair's own margin. The SRAM inputs' routed hold
# at FF fell from the 10 ps that repair left at global routing to 6.4 ps, which the
# sign-off read as 4.3 ps on a build of release 1.5.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set timing_misses [expr {[dict get $before setup] < 0 || [dict get $before hold] < $hold_margin}]

# Input hold delay against the routed block
# The chains on the triangle and write-master inputs are sized after the clock tree,
# on placement parasitics, and the routed block can leave them tens of ps longer
# than hold at FF needs (44 ps on tri_data[64] with 14 buffers). Where such an input
# is short of the setup target, the chain loses as many buffers as its hold slack
# at FF allows above the hold margin. Repair may have resized a chain's buffers
# into hold buffers, which take two to three times a plain buffer's delay at FF.
# Only the plain buffers go, each counted at the largest delay among them, so that
# one slow cell does not hold back the whole chain.
proc worst_from {port kind} {
  with_output_to_variable text [list report_checks -from $port -path_delay $kind -group_path_count 1 -digits 3]
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

proc pin_arrival {pin kind} {
  set rise [get_property $pin arrival_${kind}_rise]
  set fall [get_property $pin arrival_${kind}_fall]
  return [expr {$kind eq "min" ? min($rise, $fall) : max($rise, $fall)}]
}

set trim_setup $::env(ECO_TRIM_SETUP)
set trim_hold $::env(HOLD_SLACK_MARGIN)
set trims {}
foreach port [get_ports {tri_valid tri_data[*] m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}] {
  set setup [worst_from $port max]
  set hold [worst_from $port min]
  if {$setup eq "" || $hold eq "" || $setup >= $trim_setup || $hold <= $trim_hold} {
    continue
  }
  regsub -all {[\[\]]} [get_full_name $port] _ base
  set chain {}
  set fast_step 0.0
  set slow_step 1e9
  foreach inst [$block getInsts] {
    if {![string match "input_delay_${base}\[0-9\]*" [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set fast [expr {[pin_arrival [get_pins $name/Y] min] - [pin_arrival [get_pins $name/A] min]}]
    set slow [expr {[pin_arrival [get_pins $name/Y] max] - [pin_arrival [get_pins $name/A] max]}]
    set fast_step [expr {max($fast_step, $fast)}]
    set slow_step [expr {min($slow_step, $slow)}]
    lappend chain $name
  }
  if {![llength $chain] || $fast_step <= 0 || $slow_step <= 0} {
    continue
  }
  set allowed [expr {int(floor(($hold - $trim_hold) / $fast_step))}]
  set wanted [expr {int(ceil(($trim_setup - $setup) / $slow_step))}]
  set count [expr {min($allowed, $wanted, [llength $chain])}]
  if {$count > 0} {
    lappend trims [list [get_full_name $port] $setup $hold $count [lrange [lsort -dictionary $chain] 0 [expr {$count - 1}]]]
  }
}
if {[llength $trims]} {
  set timing_misses 1
}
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
set trimmed {}
foreach trim $trims {
  lassign $trim port setup hold count names
  puts [format "eco: %s setup %.1f ps, hold %.1f ps at FF, %d of its hold delay buffers taken out" $port $setup $hold $count]
  lappend trimmed {*}$names
}
if {[llength $trimmed]} {
  # An empty list would take out every buffer, the clock tree too
  remove_buffers {*}$trimmed
  puts "eco: [llength $trimmed] hold delay buffers taken out of [llength $trims] inputs"
}
if {$design_misses} {
  repair_design_helper
}
# Only the kind of slack that misses is repaired. A setup miss of 1.9 ps once
# brought hold repair to every endpoint under the hold margin as well, 1,268
# buffers on endpoints that already met hold.
if {[dict get $before setup] < 0} {
  repair_timing_helper -setup
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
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
