# Floorplan and scan targets, held against a placed DEF and the flow's settings
# Prints one line a check and exits 1 if any fails.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set failures 0

proc check {name passed figure} {
  upvar 1 failures failures
  if {$passed} {
    puts "PASS  $name: $figure"
  } else {
    puts "FAIL  $name: $figure"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
check "core aspect" [expr {abs($aspect - 1.4) <= 0.014}] [format "%.1f x %.1f um, %.3f:1 (1.4:1)" $core_width $core_height $aspect]

# Starting utilization
# The core was sized from the first synthesis, whose cell area the flow's settings record.
# Taps, fill and decap cells are left out, so the routed design reads like the placed one.
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set starting [expr {($::env(FIRST_SYNTH_CELL_AREA) + $macro_area) / $core_area}]
check "starting utilization" [expr {abs($starting - 0.53) <= 0.005}] [format "%.1f%% (53%%)" [expr {100 * $starting}]]
set placed [expr {($cell_area + $macro_area) / $core_area}]
check "placed utilization" [expr {$placed >= 0.53 && $placed <= 0.70}] [format "%.1f%% (53 to 70%%)" [expr {100 * $placed}]]

# SRAMs: count, orientation and grouping
set state_rams {}
set block_rams {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  set entry [list [um $x] [um $y] [$inst getOrient] [$inst getName] $inst]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend state_rams $entry }
    fakeram7_256x32 { lappend block_rams $entry }
  }
}
check "SRAM count" [expr {[llength $state_rams] == 4 && [llength $block_rams] == 4}] \
  "[llength $state_rams] state, [llength $block_rams] block (4 and 4)"

# The left column of a group has one orientation and the right column the other
proc group_orientations {rams left right} {
  set columns [lsort -real -index 0 $rams]
  set found {}
  foreach ram $columns {
    lappend found [lindex $ram 2]
  }
  set expected [list $left $left $right $right]
  return [list [expr {$found eq $expected}] $found]
}
lassign [group_orientations $state_rams R0 MY] passed found
check "state RAM orientation" $passed "$found west to east (R0 R0 MY MY)"
lassign [group_orientations $block_rams MY R0] passed found
check "block RAM orientation" $passed "$found west to east (MY MY R0 R0)"

set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set state_middle [expr {([lindex [lsort -real -index 0 $state_rams] 0 0] + [lindex [lsort -real -index 0 $state_rams] end 0]) / 2}]
set share [expr {($state_middle - $core_left) / $core_width}]
check "state RAMs near the middle" [expr {$share >= 0.3 && $share <= 0.7}] [format "centre at %.0f%% of the width (30 to 70%%)" [expr {100 * $share}]]
set block_east [expr {[lindex [lsort -real -index 0 $block_rams] end 0] + 8.36}]
check "block RAMs near the east edge" [expr {$core_right - $block_east <= 30.0}] [format "%.1f um from the edge (at most 30)" [expr {$core_right - $block_east}]]

# Channels in front of the SRAM pins
# Each SRAM has its pins on one vertical edge. Nothing else may stand closer than
# 10 um in front of that edge, over the edge's height.
set worst_channel 1e9
set worst_name ""
foreach ram [concat $state_rams $block_rams] {
  set box [[lindex $ram 4] getBBox]
  set low [$box yMin]
  set high [$box yMax]
  if {[lindex $ram 2] eq "R0"} {
    set gap [expr {[$box xMin] - [$core xMin]}]
  } else {
    set gap [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= $low || [$other_box yMin] >= $high || $other eq [lindex $ram 4]} {
      continue
    }
    if {[lindex $ram 2] eq "R0" && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
    } elseif {[lindex $ram 2] ne "R0" && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {[um $gap] < $worst_channel} {
    set worst_channel [um $gap]
    set worst_name [lindex $ram 3]
  }
}
check "pin channels" [expr {$worst_channel >= 10.0}] [format "narrowest %.1f um, at %s (at least 10)" $worst_channel $worst_name]

# Halos: no row and no placed cell within the halo of an SRAM
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x + 1}]
  set y0 [expr {[$box yMin] - $halo_y + 1}]
  set x1 [expr {[$box xMax] + $halo_x - 1}]
  set y1 [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr intruders
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] < $x1 && [$inst_box xMax] > $x0 && [$inst_box yMin] < $y1 && [$inst_box yMax] > $y0} {
      incr intruders
    }
  }
}
check "SRAM halos" [expr {$intruders == 0}] "$intruders rows or cells within $::env(MACRO_ROWS_HALO_X) um"

# Pin sides and layers
set die [$block getDieArea]
set wrong_side {}
set wrong_layer {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        dict set supply_layers $layer 1
        continue
      }
      if {[string match tri_* $name]} {
        set side west
        set on_side [expr {[$shape xMin] == [$die xMin]}]
        set wanted $::env(IO_PLACER_H)
      } elseif {[string match m_axi_* $name]} {
        set side east
        set on_side [expr {[$shape xMax] == [$die xMax]}]
        set wanted $::env(IO_PLACER_H)
      } else {
        set side north
        set on_side [expr {[$shape yMax] == [$die yMax]}]
        set wanted $::env(IO_PLACER_V)
      }
      if {!$on_side} {
        lappend wrong_side "$name (not $side)"
      }
      if {$layer ne $wanted} {
        lappend wrong_layer "$name ($layer)"
      }
    }
  }
}
check "pin sides" [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] misplaced [join [lrange $wrong_side 0 4] {, }]"
check "pin layers" [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] on other layers [join [lrange $wrong_layer 0 4] {, }]"

# Routing layers
set signal_layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
check "signal layers" [expr {$signal_layers eq "M2-M7"}] "$signal_layers (M2-M7)"
check "supply pin layers" [expr {[dict keys $supply_layers] eq "M9"}] "[dict keys $supply_layers] (M9)"

# Scan chains: from each scan_in[k] through QN and SI to scan_out[k]
# Repair may have put buffers, inverter pairs and clock inverters into a chain, and a
# lockup latch joins the clocks where a chain changes clock, so the walk passes through them.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        lappend nets [[$inst findITerm Q] getNet]
      }
    }
  }
  return [list $flops $ports]
}

# Spare flops stand outside the chains, but those that a metal-only fix uses
# (the list in SPARE_USED) join them
set used_spares {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set list_file [open $::env(SPARE_USED)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend used_spares $line
    }
  }
  close $list_file
}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && (![string match spare_* $name] || $name in $used_spares)} {
    incr scan_flops
  }
}
set chained 0
set broken {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$length <= $scan_flops} {
    lassign [chain_loads $net] flops ports
    if {[llength $flops] != 1} {
      break
    }
    incr length
    set net [[[lindex $flops 0] findITerm QN] getNet]
  }
  if {$length == 0 || [llength $flops] != 0 || "scan_out\[$chain\]" ni $ports} {
    lappend broken $chain
  }
  lappend lengths $length
  incr chained $length
}
check "scan chains" [expr {[llength $broken] == 0 && $chained == $scan_flops}] \
  "$chained of $scan_flops scan flops in 16 chains of [lsort -integer $lengths] flops, broken: [llength $broken] $broken"
set lengths [lsort -integer $lengths]
# A fix's spare flop joins the nearest chain end of its clock, so the chains may
# then differ by two
set balance [expr {[info exists ::env(SCAN_BALANCE)] && $::env(SCAN_BALANCE) ne "" ? $::env(SCAN_BALANCE) : 1}]
check "scan balance" [expr {[lindex $lengths end] - [lindex $lengths 0] <= $balance}] \
  "chains of [lindex $lengths 0] to [lindex $lengths end] flops (at most $balance apart)"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
