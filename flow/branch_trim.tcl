# Early branches set on the routed block
# The port clock script sets the east branch on placement parasitics, so that its
# flops' outputs and the paths into them from the register tree have about equal
# slack. Vt recovery then takes the paths into them down to its margin, while the
# port paths keep their threshold, and on release 1.1 the two sides ended 26 ps
# apart. Here the buffers that the whole branch shares are swapped between
# threshold flavours until the two sides lie within the tolerance, and the ready
# branch is moved the same way. A swap keeps the cell's footprint and pins, so
# the wires stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design trim_input.odb trim_input.sdc

# The constraints as the offset-paths report reads them, with the extraction
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/trim_input.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set tolerance $::env(TRIM_TOLERANCE)
set setup_margin $::env(TRIM_SETUP_MARGIN)
set hold_margin $::env(TRIM_HOLD_MARGIN)

proc worst {args} {
  with_output_to_variable text [list report_checks {*}$args -group_path_count 1 -digits 2]
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
  if {![llength $slacks]} {
    error "trim: no path for $args"
  }
  return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Registers of a branch: the flops that start the paths to its outputs,
# without the reset synchronizer behind the handshake gates
proc branch_registers {outputs} {
  set found {}
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match u_*_reset.* [get_full_name $cell]]} {
      lappend found [sta::sta_to_db_inst $cell]
    }
  }
  return [lsort -unique $found]
}

# Registers and latches clocked below a clock buffer or gate
proc clocked_flops {inst} {
  set found {}
  set nets [list [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$load getMaster] getName]]} {
        lappend found $load
      } elseif {[$load findITerm Y] ne "NULL"} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[$load findITerm GCLK] ne "NULL"} {
        lappend nets [[$load findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Buffers that the whole branch shares: up from one register, through its clock
# gate if it has one, to the first driver of them all, and on while a driver
# clocks no more than that one. The branch also clocks the scan lockup latches
# that hang on its nets.
proc shared_buffers {registers} {
  set shared {}
  set top_size 0
  set net [[[lindex $registers 0] findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set flops [clocked_flops $driver]
    set inside [llength [lsearch -all -exact [lmap flop $flops {expr {$flop in $registers}}] 1]]
    if {$inside == [llength $registers]} {
      if {$top_size == 0} {
        set top_size [llength $flops]
      }
      if {[llength $flops] > $top_size} {
        break
      }
      lappend shared $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return $shared
}

# Worst setup of the branch's outputs and of every path into its registers,
# the guards on setup out of them and on hold into them, and the design's slew
# and capacitance misses
proc figures {cells outputs} {
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  set out [worst -from $cells -to $outputs -path_delay max -corner slow]
  set in [worst -to $inputs -path_delay max -corner slow]
  set setup [worst -from $cells -path_delay max -corner slow]
  # Hold with scan_en free, so that the scan hops into the branch count
  unset_case_analysis [get_ports scan_en]
  set hold [tcl::mathfunc::min [worst -to $inputs -path_delay min -corner fast] \
    [worst -to $inputs -path_delay min -corner slow]]
  set_case_analysis 0 [get_ports scan_en]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list $out $in $setup $hold $misses]
}

# The branch's cells are marked not to be touched, against repair, so each
# swap lifts the mark and sets it again.
proc swap {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster [$::db findMaster $master]
  $inst setDoNotTouch 1
}

proc flavour_step {master direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  return $base[lindex $order $index]
}

# A later branch moves slack from the outputs to the paths in. Each round takes
# the single swap that brings the two sides closest, and stops within half the
# tolerance or when no swap does better.
proc trim_branch {name outputs} {
  set registers [branch_registers $outputs]
  set shared [shared_buffers $registers]
  if {![llength $shared]} {
    error "trim: no buffer is shared by the [llength $registers] $name registers"
  }
  set cells [get_cells -of_objects [lmap inst $registers {sta::db_to_sta_pin [$inst findITerm CLK]}]]
  puts "trim: $name branch, [llength $registers] registers, shared buffers [join [lmap inst $shared {concat [$inst getName] [[$inst getMaster] getName]}] {, }]"
  lassign [figures $cells $outputs] out in setup hold misses
  puts [format "trim: %s before, outputs %.1f ps, paths in %.1f ps, setup out of it %.1f ps, hold into it %.1f ps" \
    $name $out $in $setup $hold]
  set swaps {}
  for {set round 0} {$round < 32 && abs($out - $in) > $::tolerance / 2.0} {incr round} {
    set direction [expr {$out > $in ? 1 : -1}]
    set best ""
    set best_gap [expr {abs($out - $in)}]
    foreach inst $shared {
      set from [[$inst getMaster] getName]
      set to [flavour_step $from $direction]
      if {$to eq "" || [$::db findMaster $to] eq "NULL"} {
        continue
      }
      swap $inst $to
      lassign [figures $cells $outputs] trial_out trial_in trial_setup trial_hold trial_misses
      swap $inst $from
      if {$trial_setup < min($::setup_margin, $setup) || $trial_hold < min($::hold_margin, $hold)
          || $trial_misses > $misses} {
        continue
      }
      set gap [expr {abs($trial_out - $trial_in)}]
      if {$gap < $best_gap} {
        set best [list $inst $from $to]
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst from to
    swap $inst $to
    lappend ::swaps "[$inst getName] $from $to"
    lassign [figures $cells $outputs] out in setup hold misses
    puts [format "trim: %s %s to %s, outputs %.1f ps, paths in %.1f ps" $name [$inst getName] $to $out $in]
  }
  puts [format "trim: %s after, outputs %.1f ps, paths in %.1f ps, setup out of it %.1f ps, hold into it %.1f ps" \
    $name $out $in $setup $hold]
  return [list [expr {abs($out - $in)}] [expr {min($out, $in)}]]
}

set swaps {}

# The east branch must end within the tolerance, or with both sides above the
# setup margin where the hold guard stops it. On a build of release 1.5 the
# first swap took the shift path from scan_in[15] into the wvalid flop to the
# 10 ps hold margin, with the sides 38 ps apart at +58 and +20 ps.
lassign [trim_branch east [get_ports m_axi_* -filter "direction == output"]] gap lower
if {$gap > $tolerance && $lower < $setup_margin} {
  error [format "trim: the east branch's two sides stay %.1f ps apart, more than %s ps, and the lower one is %.1f ps" \
    $gap $tolerance $lower]
}
if {$gap > $tolerance} {
  puts [format "trim: the east branch's two sides stay %.1f ps apart, with the lower one at %.1f ps, above the %s ps margin" \
    $gap $lower $setup_margin]
}

# The ready branch is as early as it can be built. With its flop next to the
# pin, tri_ready keeps far more slack than the paths into the flop from
# tri_valid and tri_data[127], which carry the hold delay of those inputs'
# capture flops, so it is moved later as far as its swaps reach.
trim_branch ready [get_ports tri_ready]

set report [open $::env(REPORTS_DIR)/6_trim_swaps.txt w]
puts $report [join $swaps "\n"]
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
