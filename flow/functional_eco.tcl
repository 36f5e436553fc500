# Functional ECO on the routed database, from the plan of flow/eco_plan.py
source $::env(SCRIPTS_DIR)/load.tcl
load_design func_input.odb func_input.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/func_input.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set stage_start [clock seconds]
source $::env(ECO_PLAN)

proc eco_figures {} {
  list \
    setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set before [eco_figures]
puts "eco: before     setup [dict get $before setup] ps, hold [dict get $before hold] ps"

# Cells, masters and places before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc plan_net {entry} {
  lassign $entry kind name
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      error "eco: net $name of the plan is not in the database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# The router follows every change from here on
global_route -start_incremental

# New gates
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [master_of $master_name] $name]
  foreach {pin entry} $pins {
    set net [plan_net $entry]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# New registers, as scan flops of the same drive
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name output_pin output data clock_name sibling_name
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    error "eco: no scan flop for $master_name"
  }
  set inst [odb::dbInst_create $block [master_of SDFHx${drive}_ASAP7_75t_R] $name]
  set net [plan_net [list new $output]]
  [$inst findITerm QN] connect $net
  touch $net
  set net [plan_net $data]
  [$inst findITerm D] connect $net
  touch $net
  set clock [$block findNet $clock_name]
  [$inst findITerm CLK] connect $clock
  touch $clock
  lappend added $inst
  lappend new_registers [list $inst [$block findInst $sibling_name]]
}

# Changed register inputs
foreach entry $eco_reconnect {
  lassign $entry register_name pin data
  set iterm [[$block findInst $register_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [plan_net $data]
  $iterm connect $net
  touch $net
}

# Cells that the new cones leave without loads
set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && [lsearch -exact $eco_removed [[$load getInst] getName]] < 0} {
          error "eco: $name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
    touch $net
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $net_name
  }
}

# Places
# Each new cell starts at the middle of the cells it connects to, twice over so
# that a chain of new cells settles between its ends.
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [dict create]
foreach round {1 2} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [inst_centre $neighbour] cx cy
        set sum_x [expr {$sum_x + $cx}]
        set sum_y [expr {$sum_y + $cy}]
        incr count
      }
    }
    if {$count == 0} {
      error "eco: [$inst getName] has no placed neighbour"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}

# Fill is taken out only around the new cells, so every other fill cell of the
# start keeps its place and its master. The window is the cell's width and 2 um
# on each side, in its own row and the rows above and below.
set fill_removed 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $added {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - 2000}]
  set x_high [expr {[$box xMax] + 2000}]
  set y_low [expr {[$box yMin] - $row_height}]
  set y_high [expr {[$box yMax] + $row_height}]
  foreach fill [$block getInsts] {
    if {![string match FILLER_* [$fill getName]] && ![string match ECO_FILL_* [$fill getName]]} {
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

# Every cell of the start stays where it is, and only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %-40s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Scan stitching
proc scan_path_cell {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
    return Y
  }
  if {[string match DLL* $master] && $pin eq "D"} {
    return Q
  }
  return ""
}

# The pin on a flop's output net that leads to the next flop's SI by a path of its
# own (buffers, inverters or a lockup latch that nothing else loads)
proc scan_successor_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set output_pin [scan_path_cell $iterm]
    if {$output_pin eq ""} {
      continue
    }
    set next [[[$iterm getInst] findITerm $output_pin] getNet]
    while {$next ne "NULL" && [llength [$next getITerms]] == 2 && [llength [$next getBTerms]] == 0} {
      set load ""
      foreach candidate [$next getITerms] {
        if {![$candidate isOutputSignal]} {
          set load $candidate
        }
      }
      if {$load eq ""} {
        break
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        return [list $iterm [$load getInst]]
      }
      set output_pin [scan_path_cell $load]
      if {$output_pin eq ""} {
        break
      }
      set next [[[$load getInst] findITerm $output_pin] getNet]
    }
  }
  return NULL
}

# Chains as they stand, traced from each scan input through buffers and lockup
# latches, so that a new register can join one of the shortest
proc scan_next_flop {start} {
  set pending [list $start]
  set seen [dict create]
  set flops {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops [$iterm getInst]
        continue
      }
      set output_pin [scan_path_cell $iterm]
      if {$output_pin ne ""} {
        set next [[[$iterm getInst] findITerm $output_pin] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  if {[llength $flops] != 1} {
    return NULL
  }
  return [lindex $flops 0]
}

set chain_of [dict create]
set chain_length [dict create]
set chain_last [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {$net ne "NULL"} {
    set flop [scan_next_flop $net]
    if {$flop eq "NULL" || [dict exists $chain_of [$flop getName]]} {
      break
    }
    dict set chain_of [$flop getName] $chain
    dict set chain_last $chain $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_length $chain $length
}

# The pin or port on the last flop's output net that leads to the scan output by a
# path of its own
proc scan_out_path {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set output_pin [scan_path_cell $iterm]
    if {$output_pin eq ""} {
      continue
    }
    set next [[[$iterm getInst] findITerm $output_pin] getNet]
    while {$next ne "NULL"} {
      if {[llength [$next getBTerms]] == 1 && [llength [$next getITerms]] == 1
          && [string match scan_out* [[lindex [$next getBTerms] 0] getName]]} {
        return $iterm
      }
      if {[llength [$next getITerms]] != 2 || [llength [$next getBTerms]] != 0} {
        break
      }
      set load ""
      foreach candidate [$next getITerms] {
        if {![$candidate isOutputSignal]} {
          set load $candidate
        }
      }
      set output_pin [expr {$load eq "" ? "" : [scan_path_cell $load]}]
      if {$output_pin eq ""} {
        break
      }
      set next [[[$load getInst] findITerm $output_pin] getNet]
    }
  }
  return NULL
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
puts "eco: chains of [lsort -integer -unique [dict values $chain_length]] flops before the ECO"

# The clock port at the root of a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# A new register joins a shortest chain. It goes between two flops or at a
# chain's end behind the last flop, where both neighbours share its clock net or
# at least its clock, so that the hops need no lockup latch and little hold
# delay. Failing that, a register of axil_clk goes to the end of a chain behind a
# clk flop, since axil_clk has the shorter tree and its clock arrives first. Hold
# buffers on the scan path that moves go with it. Among the places of one kind
# the nearest wins.
foreach pair $new_registers {
  lassign $pair inst sibling
  set clock [[$inst findITerm CLK] getNet]
  set root [clock_root $clock]
  lassign [$inst getLocation] x y
  set best ""
  set best_cost 1e30
  foreach flop [$block getInsts] {
    if {$flop eq $inst || ![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set name [$flop getName]
    if {![dict exists $chain_of $name] || [dict get $chain_length [dict get $chain_of $name]] != $shortest} {
      continue
    }
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set flop_clock [[$flop findITerm CLK] getNet]
    set chain [dict get $chain_of $name]
    if {[dict get $chain_last $chain] eq $flop} {
      set successor [scan_out_path $output]
      if {$successor eq "NULL"} {
        continue
      }
      set next_clock $flop_clock
      set next_name "scan_out\[$chain\]"
    } else {
      if {[llength [$output getBTerms]] > 0} {
        continue
      }
      set found [scan_successor_pin $output]
      if {$found eq "NULL"} {
        continue
      }
      lassign $found successor next_flop
      set next_clock [[$next_flop findITerm CLK] getNet]
      set next_name "[$next_flop getName] ([$next_clock getName])"
    }
    if {$flop_clock eq $clock && $next_clock eq $clock} {
      set kind 0
    } elseif {[clock_root $flop_clock] eq $root && [clock_root $next_clock] eq $root} {
      set kind 1
    } elseif {$root eq "axil_clk" && [clock_root $flop_clock] eq "clk" && [string match scan_out* $next_name]} {
      set kind 2
    } else {
      continue
    }
    lassign [$flop getLocation] fx fy
    set cost [expr {$kind * 1e9 + abs($fx - $x) + abs($fy - $y)}]
    if {$cost < $best_cost} {
      set best [list $flop $output $successor $next_name]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no place in a chain of $shortest flops for [$inst getName]"
  }

  lassign $best flop output successor next_name
  set chain [dict get $chain_of [$flop getName]]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $output
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  touch $output
  touch [[$inst findITerm QN] getNet]
  touch [[$inst findITerm SE] getNet]
  puts "eco: scan chain $chain ([dict get $chain_length $chain] flops, one more now):\
    [$flop getName] ([[[$flop findITerm CLK] getNet] getName]) -> [$inst getName] -> $next_name"
}

# Start cells that moved, which must be none
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    puts "eco: moved $name"
    incr moved
  }
}

# Routing of the touched nets only
set rerouted 0
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: route $net_name"
  incr rerouted
}
puts "eco: [llength $added] cells added, $removed removed, $moved start cells moved, $rerouted nets to route"
if {$moved > 0} {
  error "eco: $moved cells of the start database moved"
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_func_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_func_eco_antennas.log]
puts "eco: $violations routing violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "eco: the router left $violations violations and $antennas antenna violations, see $::env(REPORTS_DIR)"
}

# Fill and supplies
set fill_before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
puts "eco: fill cells: $fill_removed removed around the new cells, [expr {[llength [$block getInsts]] - $fill_before}] placed in their gaps"
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: stage took [expr {[clock seconds] - $stage_start}] s"
