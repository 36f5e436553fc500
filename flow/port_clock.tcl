# Early clock branches for the triangle port's registers and the write master's
# output registers
# The port budgets count from the clock pin, and the register tree's insertion of
# about 310 ps at SS is more than tri_ready has for its whole path to the pin. The
# registers that drive tri_ready and the write master's outputs are therefore taken
# off the tree and given branches of their own from the clock pin, built here by
# recursive bisection with buffers at each group's centre. The triangle inputs'
# capture flops join the west branch, so that their inputs need only the early
# branch's insertion in hold delay and the rest is added inside, where setup has
# a whole period to spare.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc port_registers {patterns with_inputs} {
  set block [ord::get_db_block]
  set outputs [get_ports $patterns -filter "direction == output"]
  set found {}
  set starts [expr {[llength $outputs] ? [get_fanin -to $outputs -startpoints_only -flat] : {}}]
  foreach pin $starts {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![string match */CLK $name] || [string match u_*_reset.* $name]} {
      continue
    }
    dict set found [file dirname $name] 1
  }
  if {$with_inputs} {
    set inputs [get_ports $patterns -filter "direction == input"]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set name [string map {\\ {}} [get_full_name $pin]]
      if {[regexp {^(.*)/(D|SI)$} $name -> inst]} {
        dict set found $inst 1
      }
    }
  }
  set registers {}
  foreach name [dict keys $found] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      error "port_clock: no register $name"
    }
    lappend registers [$inst findITerm CLK]
  }
  return $registers
}

# A register behind a clock gate keeps its gate: the gate's clock pin moves to the
# branch instead, with the gated subtree that the tree builder made below it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "port_clock: [[$iterm getInst] getName] is clocked through $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "port_clock: no clock source for [[$iterm getInst] getName]"
}

proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The tree builder delays a gated subtree to match the rest of the tree, so the
# gate's registers get a shallow subtree of their own below a larger gate, and
# the old subtree's buffers are removed.
proc rebuild_gated {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set old {}
  set nets [list $output]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend old $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set name port_clock_[string map {. _} [$gate getName]]
  set sinks [lmap iterm [gated_registers $gate] {concat [list $iterm] [location_of $iterm]}]
  set sinks [build_level ${name}_leaf $sinks 24 BUFx12f_ASAP7_75t_SL]
  set level 1
  while {[llength $sinks] > 1} {
    set sinks [build_level ${name}_level$level $sinks 6 BUFx16f_ASAP7_75t_SL]
    incr level
  }
  foreach inst $old {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  [lindex [lindex $sinks 0] 0] connect $output
  puts "port_clock: [$gate getName] drives a subtree of $level levels in place of [llength $old] buffers"
}

proc branch_sinks {registers} {
  set sinks {}
  set gates {}
  foreach iterm $registers {
    set gate [clock_gate_of $iterm]
    if {$gate eq ""} {
      lappend sinks $iterm
    } elseif {$gate ni $gates} {
      lappend gates $gate
    }
  }
  foreach gate $gates {
    foreach iterm [gated_registers $gate] {
      if {$iterm ni $registers} {
        error "port_clock: [$gate getName] also clocks [[$iterm getInst] getName], which is no port register"
      }
    }
    puts "port_clock: [$gate getName] moves with its [llength [gated_registers $gate]] registers"
    rebuild_gated $gate
    lappend sinks [$gate findITerm CLK]
  }
  return $sinks
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Groups of at most size sinks, split in halves across their longer span
proc bisect {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x > $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $size] [bisect [lrange $sorted $half end] $size]]
}

proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# One level: a buffer for each group, driving the group's pins
proc build_level {prefix sinks size master} {
  set drivers {}
  set count 0
  foreach group [bisect $sinks $size] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set inst [new_buffer ${prefix}_$count $master $x $y]
    lappend ::branch_cells $inst
    set net [[$inst findITerm Y] getNet]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list [$inst findITerm A] $x $y]
    incr count
  }
  return $drivers
}

# A branch: leaves, upper levels with a fanout of four, and a trunk of buffers at
# most a given distance apart from the root buffer at the clock pin
proc build_branch {name registers root_iterm root_x root_y leaf_size trunk_step} {
  set sinks [lmap iterm $registers {concat [list $iterm] [location_of $iterm]}]
  set sinks [build_level port_clock_${name}_leaf $sinks $leaf_size BUFx8_ASAP7_75t_SL]
  set level 1
  while {[llength $sinks] > 1} {
    set sinks [build_level port_clock_${name}_level$level $sinks 4 BUFx12f_ASAP7_75t_SL]
    incr level
  }
  lassign [lindex $sinks 0] top_iterm top_x top_y
  set distance [expr {abs($top_x - $root_x) + abs($top_y - $root_y)}]
  set steps [expr {int(ceil($distance / ($trunk_step * $::dbu)))}]
  set next $top_iterm
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {1.0 - double($step) / $steps}]
    set x [expr {$root_x + ($top_x - $root_x) * $fraction}]
    set y [expr {$root_y + ($top_y - $root_y) * $fraction}]
    set inst [new_buffer port_clock_${name}_trunk$step BUFx12f_ASAP7_75t_SL $x $y]
    lappend ::branch_cells $inst
    $next connect [[$inst findITerm Y] getNet]
    set next [$inst findITerm A]
  }
  $next connect [$root_iterm getNet]
  puts "port_clock: $name branch, [llength $registers] registers, [expr {$level + $steps}] levels below the root"
  return $top_iterm
}

# Root buffer just inside the clock pin
set ::branch_cells {}
set clock_pin [$block findBTerm clk]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$pin_box yMin] - 3 * $::dbu}]
set root [new_buffer port_clock_root BUFx16f_ASAP7_75t_SL $pin_x $root_y]
lappend ::branch_cells $root
[$root findITerm A] connect [$clock_pin getNet]

# The triangle port's ready and the write master's outputs
# tri_ready's flop has a branch of its own, the shortest, and the capture flops of
# tri_valid and tri_data share the west branch.
set ready [port_registers {tri_ready} 0]
set west {}
foreach iterm [port_registers {tri_valid tri_data[*]} 1] {
  if {$iterm ni $ready} {
    lappend west $iterm
  }
}
set groups [list ready $ready west $west east [port_registers {m_axi_*} 0]]
set tops {}
foreach {name registers} $groups {
  if {![llength $registers]} {
    error "port_clock: no $name port registers found"
  }
  dict set tops $name [build_branch $name [branch_sinks $registers] [$root findITerm Y] $pin_x $root_y 16 45]
}

# The east branch is then delayed until the slack of its registers' paths to the
# pins and that of the paths into them from the tree are about equal, since every
# picosecond of insertion taken off the outputs is lost on the way in. The west
# branch stays as early as it is built, to keep the inputs' hold delay short.
proc register_cells {registers} {
  get_cells -of_objects [lmap iterm $registers {sta::db_to_sta_pin $iterm}]
}

proc worst_setup {args} {
  with_output_to_variable text [list report_checks {*}$args -path_delay max -scene slow -group_path_count 1 -digits 1]
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
  if {![llength $slacks]} {
    error "port_clock: no path for $args"
  }
  return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

proc earliest_arrival {args} {
  with_output_to_variable text [list report_checks {*}$args -path_delay min -scene slow -group_path_count 1 -digits 1]
  set times [regexp -all -inline {(-?[0-9.]+)\s+data arrival time} $text]
  if {![llength $times]} {
    error "port_clock: no path for $args"
  }
  # The slack summary repeats each arrival with a minus sign
  return [tcl::mathfunc::min {*}[lmap {match time} $times {expr {abs($time)}}]]
}

set ::port_clock_shift_margin 15.0

proc mean_insertion {registers} {
  set total 0.0
  foreach iterm $registers {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text [list report_arrival -scene slow -digits 1 $pin]
    if {![regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
      error "port_clock: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $late}]
  }
  return [expr {$total / [llength $registers]}]
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {name registers} [list east [dict get $groups east]] {
  set cells [register_cells $registers]
  set ports [get_ports {tri_* m_axi_*} -filter "direction == output"]
  set out_slack [worst_setup -from $cells -to $ports]
  set in_slack [worst_setup -to [get_pins -of_objects $cells -filter "direction == input"]]
  set start [mean_insertion $registers]
  set wanted [expr {$start + ($out_slack - $in_slack) / 2.0}]
  puts [format "port_clock: %s branch at %.1f ps, slack %.1f ps to the pins and %.1f ps into the registers" \
    $name $start $out_slack $in_slack]

  # Scan shift times these outputs against the tree's mean arrival with a minimum
  # of 0 ps, so the branch must not change them before that mean, late, plus the
  # hold uncertainty. Repair later speeds the outputs up, hence the margin.
  set mean [mean_clock_arrival clk slow]
  set earliest [earliest_arrival -from $cells -to $ports]
  set floor [expr {$start + (1.05 * $mean + 8.0 - $earliest) / 0.95 + $::port_clock_shift_margin}]
  puts [format "port_clock: %s outputs change from %.1f ps at SS, against a tree mean of %.1f ps, so the branch needs %.1f ps" \
    $name $earliest $mean $floor]
  set wanted [expr {max($wanted, $floor)}]
  set top [dict get $tops $name]
  set count 0
  set insertion $start
  while {$insertion < $wanted - 5.0 && $count < 24} {
    lassign [location_of $top] x y
    set inst [new_buffer port_clock_${name}_delay$count BUFx4_ASAP7_75t_R $x $y]
    lappend ::branch_cells $inst
    set feed [$top getNet]
    $top disconnect
    $top connect [[$inst findITerm Y] getNet]
    [$inst findITerm A] connect $feed
    set top [$inst findITerm A]
    incr count
    estimate_parasitics -placement
    set insertion [mean_insertion $registers]
  }
  puts [format "port_clock: %s branch at %.1f ps after %d delay buffers, aimed at %.1f ps" \
    $name $insertion $count $wanted]
}

foreach inst $::branch_cells {
  set_dont_touch [$inst getName]
  set_dont_touch [[[$inst findITerm Y] getNet] getName]
}
global_connect
puts "port_clock: [llength $::branch_cells] buffers"
