# Clock insertion delay and skew per clock and per interface, at SS and FF
# The port registers of an interface are those with a path to or from its ports
# that passes no other register. Their offset from the clock's mean arrival must
# stay within 5% of the period.

source $::env(CHECKS_DIR)/load_timing.tcl

set limit_share 0.05
set interfaces {
  clk {tri_ {tri_*} m_axi_ {m_axi_*}}
  axil_clk {s_axil_ {s_axil_* irq}}
}

# Arrival of the rising edge, midway between early and late, and the OCV spread
proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2}] $early $late]
}

proc summary {times} {
  set middles [lmap time $times {lindex $time 0}]
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set early [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]]
  set late [tcl::mathfunc::max {*}[lmap time $times {lindex $time 2}]]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  return [list $low $high $mean $early $late]
}

set failures {}
set worst_offset 0.0
puts [format "%-9s %-5s %-8s %5s %9s %9s %9s %9s %11s" clock scene group flops min mean max skew "with OCV"]
foreach {clock groups} $interfaces {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$limit_share * $period}]

  # Flops of the clock, without the SRAMs and clock gates
  set flops {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    dict set flops [get_full_name $cell] $pin
  }

  # Port registers of each interface
  set members {}
  foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    set cells {}
    foreach pin [get_fanout -from [get_ports $patterns -filter "direction == input"] -endpoints_only -flat] {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
    }
    dict set members $group [lsort -unique [lmap cell $cells {expr {[dict exists $flops $cell] ? $cell : [continue]}}]]
  }

  foreach scene {slow fast} {
    set times {}
    dict for {cell pin} $flops {
      dict set times $cell [arrival $pin $clock $scene]
    }
    lassign [summary [dict values $times]] low high mean early late
    puts [format "%-9s %-5s %-8s %5d %9.1f %9.1f %9.1f %9.1f %11.1f" $clock $scene all [dict size $times] \
      $low $mean $high [expr {$high - $low}] [expr {$late - $early}]]

    foreach {group patterns} $groups {
      set cells [dict get $members $group]
      if {![llength $cells]} {
        lappend failures "$group: no port registers found"
        continue
      }
      set group_times [lmap cell $cells {dict get $times $cell}]
      lassign [summary $group_times] group_low group_high group_mean group_early group_late
      puts [format "%-9s %-5s %-8s %5d %9.1f %9.1f %9.1f %9.1f %11.1f" $clock $scene $group [llength $cells] \
        $group_low $group_mean $group_high [expr {$group_high - $group_low}] [expr {$group_late - $group_early}]]
      set offset [expr {max($group_high - $mean, $mean - $group_low)}]
      if {$offset / $limit > $worst_offset / 1.0} {
        set worst_offset [expr {$offset / $limit}]
        set worst "$group at $scene, [format %.1f $offset] ps from the mean (at most [format %.1f $limit])"
      }
      if {$offset > $limit} {
        lappend failures "$group $scene"
      }
    }
  }
}

puts "parasitics: $parasitics"
if {[llength $failures]} {
  puts "FAIL  clock skew: port registers off the mean arrival in [join $failures {, }]; worst $worst"
  exit 1
}
puts "PASS  clock skew: port registers within 5% of the period of the mean arrival; worst $worst"
