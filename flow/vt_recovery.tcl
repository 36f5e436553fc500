# Vt recovery on the closed routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design vt_input.odb vt_input.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/vt_input.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set stage_start [clock seconds]
set setup_margin $::env(VT_SETUP_MARGIN)
set guarded_margin $::env(VT_GUARDED_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set slew_limit [sta::max_slew_check_limit]
# A swap must also leave 2 ps for what its slower transition does to paths two cells
# away, which its own check does not read.
set trial_reserve 2.0

proc leakage_at {corner} {
  with_output_to_variable text {report_power -scene $corner -digits 6}
  foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)]} {
      error "vt: no $group leakage in the power report"
    }
  }
  list [expr {($watts(Total) - $watts(Macro)) * 1e6}] [expr {$watts(Macro) * 1e6}]
}

# Tie cells count as logic, and taps, fill and decap cells do not
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}

proc flavour_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]
        && [[$inst getMaster] getType] in $::logic_types} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc stage_figures {label} {
  lassign [leakage_at slow] cells macros
  set counts [flavour_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "vt: %-7s setup %7.1f ps, hold %6.1f ps, SLVT %5.1f%%, LVT %5.1f%%, RVT %5.1f%% of %d cells, SS leakage %.1f uW cells, %.1f uW SRAMs" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}] $total $cells $macros]
  return $cells
}

proc design_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}
}

set leakage_before [stage_figures before]
set design_misses_before [design_misses]

# Triangle bus and append loop
# The architecture names these paths as the tightest, so they keep the larger margin.
# They are the paths from the tri_* inputs or to tri_ready, those from or into the
# state RAMs, and those into the bank registers. A cell on any of them is guarded.
set guarded [dict create]
proc guard {cells} {
  foreach cell $cells {
    if {[get_full_name $cell] ne ""} {
      dict set ::guarded [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
}
set guarded_starts [dict create]
set guarded_ends [dict create tri_ready 1]
set triangle_inputs [get_ports {tri_valid tri_data[*]}]
foreach port $triangle_inputs {
  dict set guarded_starts [get_full_name $port] 1
}
guard [get_fanout -from $triangle_inputs -flat -only_cells]
guard [get_fanin -to [get_ports tri_ready] -flat -only_cells]

set state_rams [get_cells -hierarchical {u_list_builder.g_bank*.u_bank.u_state_ram.*}]
foreach pin [get_pins -of_objects $state_rams] {
  dict set guarded_starts [get_full_name $pin] 1
  dict set guarded_ends [get_full_name $pin] 1
}
guard [get_fanout -from [get_pins -of_objects $state_rams -filter "direction == output"] -flat -only_cells]
guard [get_fanin -to [get_pins -of_objects $state_rams -filter "direction == input"] -flat -only_cells]

set bank_registers [get_cells -hierarchical -filter "is_sequential == 1" {u_list_builder.g_bank*.u_bank.*}]
set bank_inputs {}
foreach pin [get_pins -of_objects $bank_registers -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} {
    lappend bank_inputs $pin
    dict set guarded_ends [get_full_name $pin] 1
  }
}
guard [get_fanin -to $bank_inputs -flat -only_cells]
puts "vt: [dict size $guarded] cells on the triangle bus and the append loop keep $guarded_margin ps"

# Port registers, reset gates and port buffers
# The port budgets count from the clock pins and leave these cells the least
# room, so they keep their threshold.
set kept [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] \
    [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_inputs]]]]] {
  if {[get_full_name $cell] ne ""} {
    dict set kept [[sta::sta_to_db_inst $cell] getName] 1
  }
}
puts "vt: [dict size $kept] cells on the port paths keep their threshold"

proc guarded_path {path_end} {
  expr {[dict exists $::guarded_starts [get_full_name [get_property $path_end startpoint]]]
    || [dict exists $::guarded_ends [get_full_name [get_property $path_end endpoint]]]}
}

# Twins of the same footprint
# A swap is taken only where the two masters have the same size and pin shapes, so
# the wires and the fill stay valid.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  list [$master getWidth] [$master getHeight] [lsort $shapes]
}

set twins [dict create]
proc twin {master flavour} {
  set key "[$master getName] $flavour"
  if {![dict exists $::twins $key]} {
    regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$flavour" name
    set other [$::db findMaster $name]
    if {$other ne "NULL" && [pin_shapes $other] ne [pin_shapes $master]} {
      puts "vt: $name differs from [$master getName] in footprint or pins, so it is not used"
      set other "NULL"
    }
    dict set ::twins $key $other
  }
  dict get $::twins $key
}

# Pins whose timing a swap changes
# These are the cell's own pins, the drivers of its inputs, whose delay follows the
# input capacitance, and the outputs of the cells that it drives, where its slower
# transition can become the one that every input passes on. A register's clock pin
# load also moves the clock of every register on the same net, so their pins count.
proc region {inst} {
  set pins {}
  set cells [list [$inst getName]]
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    lappend pins $pin
    if {[$iterm isInputSignal] && [sta::is_clock $pin]} {
      foreach other [$net getITerms] {
        foreach sibling [[$other getInst] getITerms] {
          if {[$sibling getNet] ne "NULL" && ![[$sibling getNet] isSpecial]
              && ![sta::is_clock [sta::db_to_sta_pin $sibling]]} {
            lappend pins [sta::db_to_sta_pin $sibling]
          }
        }
        lappend cells [[$other getInst] getName]
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend pins [sta::db_to_sta_pin $other]
          lappend cells [[$other getInst] getName]
        }
      }
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} {
        continue
      }
      lappend loads [sta::db_to_sta_pin $other]
      set master [[$other getInst] getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      lappend cells [[$other getInst] getName]
      foreach output [[$other getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins [sta::db_to_sta_pin $output]
        }
      }
    }
  }
  list $pins $cells $loads
}

proc worst_of {pins property} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Logic cells below RVT, off the clock networks
# VT_CANDIDATES, where set, limits them to the cells that it names.
set only [dict create]
if {[info exists ::env(VT_CANDIDATES)]} {
  foreach name $::env(VT_CANDIDATES) {
    dict set only $name 1
  }
}
set candidates {SL {} L {}}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $logic_types || ![regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> flavour]} {
    continue
  }
  if {[dict size $only] && ![dict exists $only [$inst getName]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      set clock 1
    }
  }
  if {$clock || [$inst isDoNotTouch] || [dict exists $kept [$inst getName]]} {
    incr skipped
    continue
  }
  lassign [region $inst] pins
  dict lappend candidates $flavour [list [worst_of $pins slack_max] $inst]
}
puts "vt: [llength [dict get $candidates SL]] SLVT and [llength [dict get $candidates L]] LVT candidates, $skipped clock, fixed or port cells left out"

# A swap is timed at once and taken back unless every pin of its region keeps the
# setup margin at SS, hold keeps its margin or loses nothing, no load sees a
# transition over the limit, and the design has no more slew, capacitance or fanout
# misses than before the stage. The last rule also holds the cell's own outputs,
# which the loads do not show where they are SRAM pins, because the timer gives an
# SRAM pin a transition about a quarter below its driver's.
proc try_swap {inst flavour} {
  set from [$inst getMaster]
  set to [twin $from $flavour]
  if {$to eq "NULL"} {
    return 0
  }
  lassign [region $inst] pins cells loads
  set required $::setup_margin
  foreach name $cells {
    if {[dict exists $::guarded $name]} {
      set required $::guarded_margin
    }
  }
  set required [expr {$required + $::trial_reserve}]
  if {[worst_of $pins slack_max] < $required} {
    return 0
  }
  set hold_before [worst_of $pins slack_min]
  set slew_before [worst_slew $loads]

  $inst swapMaster $to
  set setup [worst_of $pins slack_max]
  set hold [worst_of $pins slack_min]
  set slew [worst_slew $loads]
  if {$setup >= $required && ($hold >= $::hold_margin || $hold >= $hold_before)
      && ($slew <= $::slew_limit || $slew <= $slew_before)
      && [design_misses] <= $::design_misses_before} {
    return 1
  }
  $inst swapMaster $from
  return 0
}

# Slack of the ends under their margins before any swap
proc ends_under_margin {} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $::guarded_margin -group_path_count 100000 -endpoint_path_count 1] {
    set margin [expr {[guarded_path $path_end] ? $::guarded_margin : $::setup_margin}]
    if {[get_property $path_end slack] < $margin} {
      dict set found "setup [get_full_name [get_property $path_end endpoint]]" [list [get_property $path_end slack] $path_end]
    }
  }
  foreach path_end [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    dict set found "hold [get_full_name [get_property $path_end endpoint]]" [list [get_property $path_end slack] $path_end]
  }
  return $found
}
set under_margin_before [dict create]
dict for {key entry} [ends_under_margin] {
  dict set under_margin_before $key [lindex $entry 0]
}

# SLVT cells try RVT first and LVT next, then LVT cells try RVT, each in order of
# falling slack, so that the cells with most to spare go first.
set swaps [dict create]
foreach {flavour steps} {SL {R L} L {R}} {
  set tried 0
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 [dict get $candidates $flavour]] {
    set inst [lindex $entry 1]
    set from [[$inst getMaster] getName]
    incr tried
    foreach step $steps {
      if {[try_swap $inst $step]} {
        dict set swaps [$inst getName] $from
        incr moved
        break
      }
    }
  }
  puts "vt: $moved of $tried [expr {$flavour eq "SL" ? "SLVT" : "LVT"}] cells moved up"
}

# Paths that lost their margin out of reach of the swaps' own checks
# A transition can carry a swap's effect several cells further than its region. Every
# end under its margin that lost slack is read again, and the swaps on its path and
# next to it take their old masters back. An end that still fails in the next round
# gives back the swaps one cell further out, up to four cells away.
proc path_cells {path_end} {
  set cells [dict create]
  foreach pin [[$path_end path] pins] {
    if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL"} {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  return $cells
}

# Cells whose swap changes the timing of the given ones: the drivers of their inputs,
# the loads of their outputs, and every cell on the clock net of a register
proc neighbours {cells} {
  set found [dict create]
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set clock [expr {[$iterm isInputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]}]
      foreach other [$net getITerms] {
        if {$clock || [$other isOutputSignal] != [$iterm isOutputSignal]} {
          dict set found [[$other getInst] getName] [$other getInst]
        }
      }
    }
  }
  return $found
}

proc swaps_within {cells depth} {
  for {set level 0} {$level < $depth} {incr level} {
    set cells [dict merge $cells [neighbours $cells]]
  }
  dict filter $cells script {name inst} {dict exists $::swaps $name}
}

# Ends that are under their margins and lost slack to the swaps
proc failing_ends {} {
  set failing [dict create]
  dict for {key entry} [ends_under_margin] {
    lassign $entry slack path_end
    if {![dict exists $::under_margin_before $key] || $slack < [dict get $::under_margin_before $key] - 0.01} {
      dict set failing $key $path_end
    }
  }
  return $failing
}

set reach [dict create]
set undone 0
for {set round 1} {$round <= 20} {incr round} {
  set failing [failing_ends]
  set undo [dict create]
  set widening 0
  dict for {key path_end} $failing {
    dict incr reach $key
    if {[dict get $reach $key] <= 4} {
      incr widening
      set undo [dict merge $undo [swaps_within [path_cells $path_end] [dict get $reach $key]]]
    }
  }
  if {$widening == 0} {
    break
  }

  # No swap within this reach: the next round looks one cell further out
  if {[dict size $undo] == 0} {
    continue
  }
  dict for {name inst} $undo {
    $inst swapMaster [$db findMaster [dict get $swaps $name]]
    dict unset swaps $name
    incr undone
  }
  puts "vt: round $round took [dict size $undo] swaps back around [dict size $failing] ends"
}
set failing [failing_ends]
dict for {key path_end} $failing {
  puts "vt: $key left at [format %.2f [get_property $path_end slack]] ps"
}
if {[dict size $failing] > 0} {
  error "vt: [dict size $failing] ends lost slack under their margins, and no swap near them is left to take back"
}
puts "vt: [dict size $swaps] swaps kept, $undone taken back"

# The list of swaps that stand
set report [open $::env(REPORTS_DIR)/6_vt_swaps.txt w]
dict for {name from} $swaps {
  puts $report "$name $from [[[$block findInst $name] getMaster] getName]"
}
close $report

# Limits on slew, capacitance and fanout
set design_misses [design_misses]
if {$design_misses > $design_misses_before} {
  error "vt: slew, capacitance or fanout misses rose from $design_misses_before to $design_misses"
}

set leakage_after [stage_figures after]
puts [format "vt: cell leakage at SS %.1f uW less (%.0f%%)" [expr {$leakage_before - $leakage_after}] \
  [expr {100.0 * ($leakage_before - $leakage_after) / $leakage_before}]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "vt: stage took [expr {[clock seconds] - $stage_start}] s"
