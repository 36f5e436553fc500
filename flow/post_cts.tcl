# SRAM clock pins, constraints against the built tree, and timing repair

global sram_clock_pins
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# A leaf net of the tree reaches the clock port through buffers and inverters alone,
# so registers behind a clock gate do not count.
proc ungated_from {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# SRAM clock pins onto the nearest net into the clock gates that no gate drives.
# With the gates at ICGx5 these nets arrive only a few ps ahead of the registers,
# so the state RAMs' read is no longer early. The append loop keeps over 100 ps
# at SS without it.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
}
set checked [dict create]
set sram_loads [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set name [$net getName]
    if {![dict exists $checked $name]} {
      dict set checked $name [ungated_from $net $root]
    }
    if {[dict get $checked $name]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "post_cts: no register leaf of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  dict lappend sram_loads [$best getName] [get_full_name [sta::db_to_sta_pin $iterm]]
  puts "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

# Every SRAM clock pin (25 fF) takes its own buffer next to the driver of its net.
# Hung straight on that net, the pins and their wire slowed every gated branch
# below it, by up to 100 ps at the slow corner.
set count 0
dict for {name pins} $sram_loads {
  set driver [[driver_of [$block findNet $name]] getLocation]
  foreach pin $pins {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $pin] \
      -location [lmap value $driver {ord::dbu_to_microns $value}] \
      -buffer_name sram_clock_$count -net_name sram_clock_$count
    incr count
  }
}

# SRAM clock arrival
# The nearest net into the gates can arrive anywhere in a 50 ps spread, so a macro
# saw its edge up to 55 ps at FF after the registers that feed it, and every input
# paid that in hold buffers on top of the macro's 50 ps hold time. Each SRAM buffer
# therefore moves to the tree net that leaves the least hold to add at the macro's
# inputs, while the paths into and out of the macro keep 50 ps of setup at SS.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {iterm scene} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {![regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "post_cts: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc both_arrivals {iterm} {
  list [late_arrival $iterm slow] [late_arrival $iterm fast]
}

# A miss at FF counts 1.7 times one at SS, the ratio of the tree's insertion at the
# two corners.
proc aim_miss {arrivals target} {
  lassign $arrivals slow fast
  lassign $target target_slow target_fast
  return [expr {abs($slow - $target_slow) + 1.7 * abs($fast - $target_fast)}]
}

# Pins timed against one clock pin of a macro. The register file's read pins begin
# with r and its write pins with w, and the single-port RAM times every pin on clk.
proc macro_pins {macro_clock direction} {
  set clock [[$macro_clock getMTerm] getName]
  set prefix [expr {$clock eq "clk" ? "" : [string index $clock 0]}]
  set pins {}
  foreach iterm [[$macro_clock getInst] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match *clk $name] || ![string match $prefix* $name]} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc feeding_mean {inputs} {
  set slow {}
  set fast {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $pin]]} {
      lassign [both_arrivals [sta::sta_to_db_pin $pin]] time_slow time_fast
      lappend slow $time_slow
      lappend fast $time_fast
    }
  }
  if {![llength $slow]} {
    error "post_cts: no registers feed [get_full_name [lindex $inputs 0]]"
  }
  list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
}

# Hold that repair would have to add at the macro's inputs, at FF up to the flow's
# hold margin, and the setup that paths into and out of the macro lose below 50 ps
# at SS. The read paths of the state RAMs begin the append loop.
proc feed_cost {inputs outputs} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set cost 0.0
  foreach end [find_timing_paths -to $inputs -path_delay min -scene fast -endpoint_path_count 1 \
      -group_path_count 1000 -slack_max $margin] {
    set cost [expr {$cost + $margin - [$end slack] * 1e12}]
  }
  set ends [find_timing_paths -to $inputs -path_delay max -scene slow -endpoint_path_count 1 \
    -group_path_count 1000 -slack_max 50]
  if {[llength $outputs]} {
    lappend ends {*}[find_timing_paths -through $outputs -path_delay max -scene slow -endpoint_path_count 1 \
      -group_path_count 1000 -slack_max 50]
  }
  foreach end $ends {
    set cost [expr {$cost + 50 - [$end slack] * 1e12}]
  }
  return $cost
}

proc try_feed {buffer net location inputs outputs} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}$location
  estimate_parasitics -placement
  feed_cost $inputs $outputs
}

set tree_nets {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match clkbuf* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match clkbuf* [$driver getName]]} {
    lappend tree_nets [list $net [both_arrivals [$driver findITerm Y]] [$driver getLocation]]
  }
}

# The nets are ranked by the arrival they would give, with the offset of the
# buffer, its wire and the gate where the buffer stands now, aimed at the mean
# clock of the feeding registers less a lead. The state RAMs lead by 20 ps at SS,
# since their read starts the append loop and their inputs keep over 250 ps of
# setup. The block RAMs get no lead, since the paths into them are their tightest.
set sram_lead [dict create fakeregfile_128x64 {20.0 12.0} fakeram7_256x32 {0.0 0.0}]
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set sram_aims {}
foreach entry $sram_clock_pins {
  set gate_clock [lindex $entry 0]
  set gate [$gate_clock getInst]
  set macro_clock "NULL"
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_clock $iterm
    }
  }
  set macro [$macro_clock getInst]
  set inputs [macro_pins $macro_clock input]
  set outputs [macro_pins $macro_clock output]
  set target [lmap mean [feeding_mean $inputs] lead [dict get $sram_lead [[$macro getMaster] getName]] {
    expr {$mean - $lead}
  }]
  set buffer [driver_of [$gate_clock getNet]]
  set feed [[$buffer findITerm A] getNet]
  set offset [lmap macro_time [both_arrivals $macro_clock] feed_time [both_arrivals [[driver_of $feed] findITerm Y]] {
    expr {$macro_time - $feed_time}
  }]
  lassign [$gate getLocation] gate_x gate_y
  set ranked {}
  foreach tree_net $tree_nets {
    lassign $tree_net net arrivals location
    lassign $location x y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach} {
      set estimate [lmap time $arrivals delay $offset {expr {$time + $delay}}]
      lappend ranked [list [aim_miss $estimate $target] $net $location]
    }
  }

  # The eight nets ranked first are each tried, and the one kept leaves the least
  # hold to add and setup to lose at the macro.
  set best [list [feed_cost $inputs $outputs] $feed [$buffer getLocation]]
  foreach trial [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $trial estimate net location
    set cost [try_feed $buffer $net $location $inputs $outputs]
    if {$cost < [lindex $best 0]} {
      set best [list $cost $net $location]
    }
  }
  lassign $best cost net location
  try_feed $buffer $net $location $inputs $outputs
  lappend sram_aims [list $macro_clock $target $cost]
}

# The moved buffers stand on their drivers until they are legalized
detailed_placement
estimate_parasitics -placement
foreach aim $sram_aims {
  lassign $aim macro_clock target cost
  set buffer [driver_of [[[driver_of [$macro_clock getNet]] findITerm CLK] getNet]]
  puts [format "post_cts: %s/%s at %.1f and %.1f ps at SS and FF from %s, aimed at %.1f and %.1f ps, %.0f ps to mend" \
    [[$macro_clock getInst] getName] [[$macro_clock getMTerm] getName] {*}[both_arrivals $macro_clock] \
    [[[$buffer findITerm A] getNet] getName] {*}$target $cost]
}

# Early branches for the port registers, and hold delay for the inputs
source [file join [file dirname [info script]] port_clock.tcl]
source [file join [file dirname [info script]] input_delay.tcl]

# Scan chains along the built tree
source [file join [file dirname [info script]] scan_restitch.tcl]

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
# The flow times scan_en as free, as at the floorplan, so hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
