# Port arcs of one corner, timed on the flat block and on its timing model
# The flat session keeps its figures and writes a top that holds the block as one
# cell. The model session then times that top with the model alone and prints both.

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_COMPARE_DIR)
set flat_file $out/flat_$corner.txt
set top_netlist $out/model_top_$corner.v

# Ports, with the clock that launches or captures them
set ports {
  tri_ready       output clk
  m_axi_wdata[0]  output clk
  tri_data[0]     input  clk
  tri_data[64]    input  clk
  s_axil_wdata[0] input  axil_clk
}
set output_load 5

# Design and constraints
if {[info exists ::env(HANDOFF_MODEL_LIB)]} {
  set view model
  set source_file [open $flat_file]
  set flat [read $source_file]
  close $source_file

  read_liberty $::env(HANDOFF_MODEL_LIB)
  read_verilog $top_netlist
  link_design tiler_top
  dict for {clock period} [dict get $flat periods] {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_load $output_load [all_outputs]

  # The top derates the model as the block derates its own cells and wires. Only the
  # design-wide lines apply, since the SRAM cells are not in the top.
  set source_file [open $::env(HANDOFF_MODEL_SDC)]
  set derates 0
  foreach line [split [read $source_file] "\n"] {
    if {[regexp {^set_timing_derate\s} $line] && ![string match {*\[*} $line]} {
      eval $line
      incr derates
    }
  }
  close $source_file
  if {$derates == 0} {
    puts "Error: no design-wide set_timing_derate in $::env(HANDOFF_MODEL_SDC)"
    exit 1
  }
} else {
  set view flat
  set library_variable [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
  foreach library $::env($library_variable) {
    read_liberty $library
  }
  read_db $::env(HANDOFF_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_MODEL_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
}

# Port delays of 0 from the edge at the clock pin and no uncertainty, so that a
# setup slack reads as the period less the arc, and a hold slack as the arc negated
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 0 [get_ports {clk axil_clk}]
foreach {port direction clock} $ports {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    set_input_transition 0 [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $output_load [get_ports $port]
  }
}

proc path_figure {name args} {
  with_output_to_variable text [list report_checks {*}$args -digits 2]
  set pattern [dict get {arrival {(-?[0-9.]+)\s+data arrival time} slack {(-?[0-9.]+)\s+slack}} $name]
  if {[regexp $pattern $text -> value]} {
    return $value
  }
  return ""
}

# Arcs, each for a rising and a falling port
set arcs {
  output {{clock to output, late} {clock to output, early}}
  input {setup hold}
}
set figures {}
foreach {port direction clock} $ports {
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    if {$direction eq "output"} {
      set to [list -from [get_clocks $clock] -${edge}_to [get_ports $port]]
      dict set figures [list $port {clock to output, late} $edge] [path_figure arrival {*}$to -path_delay max]
      dict set figures [list $port {clock to output, early} $edge] [path_figure arrival {*}$to -path_delay min]
    } else {
      set from [list -${edge}_from [get_ports $port] -to [get_clocks $clock]]
      set slack [path_figure slack {*}$from -path_delay max]
      dict set figures [list $port setup $edge] [expr {$slack eq "" ? "" : $period - $slack}]
      set slack [path_figure slack {*}$from -path_delay min]
      dict set figures [list $port hold $edge] [expr {$slack eq "" ? "" : -$slack}]
    }
  }
}

# Flat view: figures and the top for the model
if {$view eq "flat"} {
  set periods {}
  foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
  }
  set output [open $flat_file w]
  puts $output [list periods $periods figures $figures]
  close $output

  set buses {}
  set declarations {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set declarations $base $direction
    } else {
      dict set declarations $name $direction
    }
  }
  set lines {}
  set connections {}
  dict for {name direction} $declarations {
    if {[dict exists $buses $name]} {
      set bits [lsort -integer [dict get $buses $name]]
      lappend lines "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
      lappend lines "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
  }
  set output [open $top_netlist w]
  puts $output "// Generated by flow/handoff_compare.tcl: the block as one cell, for timing its model"
  puts $output "module tiler_top ([join [dict keys $declarations] {, }]);"
  puts $output [join $lines "\n"]
  puts $output "  tiler u_tiler ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
  puts "Flat figures of $corner in $flat_file"
  exit 0
}

# Model view: the table
proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]]
}

set missing {}
set rows [list [format "%-6s %-16s %-24s %17s %17s %17s" corner port arc "flat rise/fall" "model rise/fall" "model - flat"]]
set flat_figures [dict get $flat figures]
foreach {port direction clock} $ports {
  foreach arc [dict get $arcs $direction] {
    set cells {}
    foreach edge {rise fall} {
      set key [list $port $arc $edge]
      set flat_value [dict get $flat_figures $key]
      set model_value [dict get $figures $key]
      set difference ""
      if {$flat_value eq "" || $model_value eq ""} {
        lappend missing "$port $arc $edge"
      } else {
        set difference [expr {$model_value - $flat_value}]
      }
      dict set cells $edge [list [figure $flat_value] [figure $model_value] [figure $difference]]
    }
    lassign [dict get $cells rise] flat_rise model_rise difference_rise
    lassign [dict get $cells fall] flat_fall model_fall difference_fall
    lappend rows [format "%-6s %-16s %-24s %8s %8s %8s %8s %8s %8s" $corner $port $arc \
      $flat_rise $flat_fall $model_rise $model_fall $difference_rise $difference_fall]
  }
}

set output [open $out/compare_$corner.txt w]
puts $output [join $rows "\n"]
close $output
puts [join $rows "\n"]
if {[llength $missing]} {
  puts "Error: no path for [join $missing {, }]"
  exit 1
}
