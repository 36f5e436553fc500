# Clock insertion and port-register skew per clock and interface, at SS and FF

source $::env(CHECKS_DIR)/load_timing.tcl

set limit_share 0.05
set offset_share [expr {$::env(CHECK_OFFSET_PERCENT) / 100.0}]
set interfaces {
  clk {tri_ {tri_*} m_axi_ {m_axi_*}}
  axil_clk {s_axil_ {s_axil_* irq}}
}

# Offset entries, from the configuration and the files that it includes
set reader {
import sys, tomllib
from pathlib import Path

def entries(path):
    data = tomllib.loads(path.read_text())
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        yield from entries(Path(sys.argv[2]) / include)
    for entry in data.get("timing", {}).get("offset", []):
        names = entry.get("name")
        if not names:
            sys.exit(f"a [[timing.offset]] entry in {path} has no name")
        yield [names] if isinstance(names, str) else names

for number, names in enumerate(entries(Path(sys.argv[1])), 1):
    for name in names:
        print(number, name)
}
if {[catch {exec python3 -c $reader $::env(CHECK_CONFIG) $::env(CHECK_ROOT)} text]} {
  puts "FAIL  clock skew: offset registers not read from $::env(CHECK_CONFIG): [lindex [split [string trim $text] \n] end]"
  exit 1
}

# Only * is special in a pattern, and a bus name stands for each of its bits.
proc pattern_expression {pattern} {
  set parts {}
  foreach part [split $pattern *] {
    lappend parts [regsub -all {[][{}()*+?.\\^$|]} $part {\\&}]
  }
  return "^[join $parts .*](\\\[\[0-9\]+\\\])*\$"
}
set offset_patterns {}
foreach line [split [string trim $text] "\n"] {
  regexp {^([0-9]+) (.*)$} $line -> entry pattern
  lappend offset_patterns $pattern $entry [pattern_expression $pattern]
}
set entry_count [llength [lsort -unique [lmap {pattern entry expression} $offset_patterns {set entry}]]]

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

set row_format "%-9s %-5s %-8s %-8s %6s %8s %8s %8s %8s %9s %10s %8s %8s"
set failures {}
set notes {}
set worst_ratio -1.0
set matched {}
puts [format $row_format clock scene group held regs min mean max skew "with OCV" "from mean" worst bound]
foreach {clock groups} $interfaces {
  set period [get_property [get_clocks $clock] period]

  # Flops of the clock, without the SRAMs and clock gates
  set flops {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    dict set flops [get_full_name $cell] $pin
  }

  # Listed offset registers of the clock, with the entry that lists them
  set offsets {}
  foreach name [dict keys $flops] {
    foreach {pattern entry expression} $offset_patterns {
      if {[regexp $expression $name]} {
        dict set matched $pattern 1
        dict set offsets $name $entry
      }
    }
  }

  # Port registers of each interface, with a path to or from its ports through no other
  # register. They are split into those held to the mean and each entry's offset ones.
  set members {}
  set placed {}
  foreach {group patterns} $groups {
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
    set sets {}
    foreach cell [lsort -unique $cells] {
      if {![dict exists $flops $cell]} {
        continue
      }
      if {[dict exists $offsets $cell]} {
        dict lappend sets "offset[dict get $offsets $cell]" $cell
        dict set placed $cell 1
      } else {
        dict lappend sets mean $cell
      }
    }
    if {![dict size $sets]} {
      lappend failures "$group: no port registers found"
    }
    dict set members $group [lsort -stride 2 $sets]
  }
  set stray [expr {[dict size $offsets] - [dict size $placed]}]
  if {$stray > 0} {
    lappend notes "$stray listed offset registers of $clock lie on no port path and are not judged"
  }

  foreach scene {slow fast} {
    set times {}
    dict for {cell pin} $flops {
      dict set times $cell [arrival $pin $clock $scene]
    }
    lassign [summary [dict values $times]] low high mean early late
    puts [format $row_format $clock $scene tree all [dict size $times] [format %.1f $low] [format %.1f $mean] \
      [format %.1f $high] [format %.1f [expr {$high - $low}]] [format %.1f [expr {$late - $early}]] 0.0 - -]

    foreach {group patterns} $groups {
      dict for {held cells} [dict get $members $group] {
        set group_times [lmap cell $cells {dict get $times $cell}]
        lassign [summary $group_times] group_low group_high group_mean group_early group_late

        # Registers listed under [[timing.offset]] hang on early branches on purpose, so
        # their offset from the tree's mean is only reported. Each entry is one branch,
        # and its registers of one interface are held around their own mean instead.
        if {$held eq "mean"} {
          set centre $mean
          set limit [expr {$limit_share * $period}]
          set against "the tree's"
        } else {
          set centre $group_mean
          set limit [expr {$offset_share * $period}]
          set against "their own"
        }
        set worst [expr {max($group_high - $centre, $centre - $group_low)}]
        puts [format $row_format $clock $scene $group $held [llength $cells] [format %.1f $group_low] \
          [format %.1f $group_mean] [format %.1f $group_high] [format %.1f [expr {$group_high - $group_low}]] \
          [format %.1f [expr {$group_late - $group_early}]] [format %+.1f [expr {$group_mean - $mean}]] \
          [format %.1f $worst] [format %.1f $limit]]

        set description "$group $held at $scene, [format %.1f $worst] ps from $against mean (at most [format %.1f $limit])"
        if {$worst / $limit > $worst_ratio} {
          set worst_ratio [expr {$worst / $limit}]
          set worst_case $description
        }
        if {$worst > $limit} {
          lappend failures $description
        }
      }
    }
  }
}

# A listed pattern that matches nothing is stale
foreach {pattern entry expression} $offset_patterns {
  if {![dict exists $matched $pattern]} {
    lappend failures "offset pattern $pattern matches no register"
  }
}

puts "parasitics: $parasitics"
set config_name [file tail $::env(CHECK_CONFIG)]
if {$entry_count} {
  puts "offset registers: $entry_count entries under \[\[timing.offset\]\] in $config_name, each within $::env(CHECK_OFFSET_PERCENT)% of the period of its own mean"
} else {
  puts "offset registers: none listed in $config_name"
}
foreach note $notes {
  puts "note: $note"
}
if {[llength $failures]} {
  puts "FAIL  clock skew: [join $failures {; }]"
  exit 1
}
set offset_words [expr {$entry_count ? ", offset registers within $::env(CHECK_OFFSET_PERCENT)% of their own mean" : ""}]
puts "PASS  clock skew: port registers within 5% of the period of the mean arrival$offset_words; worst $worst_case"
