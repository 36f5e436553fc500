# Metal-only ECO on the routed database: spare pins move to the plan's nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_input.odb metal_input.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set stage_start [clock seconds]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/metal_input.spef
}

# Plan
set moves {}
proc eco_move {instance pin net} {
  lappend ::moves [list $instance $pin $net]
}
source $::env(ECO_PLAN)

proc slack_ps {pin kind} {
  set value [get_property [get_pins $pin] slack_$kind]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return "none"
  }
  format %.1f $value
}

proc watch_report {label} {
  foreach pin $::eco_watch {
    puts [format "eco: %-20s %-48s setup %8s ps, hold %8s ps" $label $pin [slack_ps $pin max] [slack_ps $pin min]]
  }
}

proc worst_ps {} {
  list [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The changed cone on the start database, extracted and with placement parasitics
puts "eco: start, extracted: worst setup, hold [worst_ps] ps"
watch_report "start extracted"

# The front-facing XOR takes the copy of the triangle's sign that arrives first
# at SS once its wire to the XOR is counted at 1.5 ps/um (the x1 gates' 1.3 ps/um
# of the specification, section Placement of the clusters, and some more for the
# load on the copy's driver). A copy whose own paths keep less than
# ECO_SIGN_SLACK is passed over, since the XOR's pin and wire slow them.
set sign_net ""
set sign_cost 1e30
foreach pair $eco_sign_nets {
  lassign $pair candidate ccw distance
  set driver [[$block findNet $candidate] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: sign copy $candidate has no driver"
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set slack [get_property $pin slack_max]
  set cost [expr {$arrival + 1.5 * $distance}]
  puts [format "eco: sign copy %-28s arrival %6.1f ps, slack %6.1f ps, %5.1f um from the XOR, cost %6.1f" \
    $candidate $arrival $slack $distance $cost]
  if {$slack < $::env(ECO_SIGN_SLACK)} {
    continue
  }
  if {$cost < $sign_cost} {
    set sign_net $candidate
    set ccw_net $ccw
    set sign_cost $cost
  }
}
if {$sign_net eq ""} {
  error "eco: no copy of the triangle's sign keeps $::env(ECO_SIGN_SLACK) ps of setup slack"
}
puts [format "eco: front-facing XOR takes %s (cost %.1f ps) and %s" $sign_net $sign_cost $ccw_net]
set resolved {}
foreach move $moves {
  lassign $move instance_name pin_name net_name
  if {$net_name eq "@sign"} {
    set net_name $sign_net
  } elseif {$net_name eq "@front_ccw"} {
    set net_name $ccw_net
  }
  lappend resolved [list $instance_name $pin_name $net_name]
}
set moves $resolved

estimate_parasitics -placement
watch_report "start placement"
puts "eco: start, placement parasitics: worst setup, hold [worst_ps] ps"

# Cells before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]


# Pin moves
# Every net that gains or loses a pin is routed again, the spares' tie nets too.
set touched [dict create]
set created {}
foreach move $moves {
  lassign $move instance_name pin_name net_name
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $instance_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $instance_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match cull_front_* $net_name]} {
      error "eco: net $net_name of the plan is not in the database"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  # The spares, their ties and tie nets are dont_touch, and stay so after the move
  set old [$iterm getNet]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      error "eco: $instance_name/$pin_name is on the supply net [$old getName]"
    }
    dict set touched [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_kept
  dict set touched $net_name 1
  puts "eco: move $instance_name/$pin_name from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
}

# Nets left without pins (none are expected)
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    error "eco: net $net_name has no pins left"
  }
}

# A metal-only change adds, removes, resizes and moves nothing
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts "eco: added $name"
    incr changed
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts "eco: changed $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before] || $changed > 0} {
  error "eco: $changed cells added, changed or removed"
}

# The mapped fix with placement parasitics, before routing
estimate_parasitics -placement
watch_report "mapped placement"
puts "eco: mapped, placement parasitics: worst setup, hold [worst_ps] ps"

# The touched nets lose their wires and are routed in a session of their own
set touched_file [open $::env(RESULTS_DIR)/touched_nets.txt w]
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $touched_file $net_name
}
close $touched_file
puts "eco: [llength $moves] pin moves, [llength $created] new nets, [dict size $touched] nets to route"
write_def $::env(RESULTS_DIR)/metal_moved.def
puts "eco: stage took [expr {[clock seconds] - $stage_start}] s"
