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
estimate_parasitics -placement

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
