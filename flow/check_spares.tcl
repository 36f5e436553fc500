# Spare cell clusters held to the plan and to the specification's bounds. Exits 1
# on any failure.

source [file join [file dirname [info script]] spares.tcl]
source $::env(SPARE_SITES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc um {value {digits 1}} {
  return [format %.${digits}f [expr {$value / double($::dbu)}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bounds of the specification, in um and cells
set distance_bound 25.0
set reach_bound 30.0
set reach_gates 18
set reach_flops 2
set share_low 1.0
set share_high 3.0

# Cells of each cluster by name, from the shared cluster definition
set clusters [llength $::spare_sites]
set kinds {}
foreach {kind master count row} $::spare_kinds {
  lappend kinds $kind
}
set tie_kinds {}
foreach {tie master row} $::spare_ties {
  lappend tie_kinds $tie
}
set expected [dict create]
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  foreach cell [spare_cells] {
    lassign $cell kind index master row
    dict set expected [spare_name $cluster $kind $index] [list $cluster $kind $master]
  }
}

# Count by kind
set present [dict create]
set extra {}
set wrong {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![dict exists $expected $name]} {
    lappend extra $name
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $expected $name] 2]} {
    lappend wrong "$name ($master)"
    continue
  }
  dict set present $name $inst
}
set counts [dict create]
set missing_clusters {}
set missing 0
dict for {name entry} $expected {
  lassign $entry cluster kind
  if {[dict exists $present $name]} {
    dict incr counts $kind
  } else {
    incr missing
    if {$cluster ni $missing_clusters} {
      lappend missing_clusters $cluster
    }
  }
}
set complete [expr {$clusters - [llength $missing_clusters]}]
set kind_figures {}
set spares 0
set expected_spares 0
foreach {kind master count row} $::spare_kinds {
  set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  lappend kind_figures "$kind $found"
  incr spares $found
  incr expected_spares [expr {$count * $clusters}]
}
set ties 0
foreach tie $tie_kinds {
  if {[dict exists $counts $tie]} {
    incr ties [dict get $counts $tie]
  }
}
set figure "$complete of $clusters clusters complete, [join $kind_figures {, }], $spares spares of $expected_spares and $ties tie cells"
if {[llength $missing_clusters]} {
  set shown {}
  foreach cluster [lsort -integer $missing_clusters] {
    lappend shown [format c%02d $cluster]
  }
  append figure ", $missing cells missing in [join [lrange $shown 0 5] { }]"
}
if {[llength $wrong]} {
  append figure ", wrong master: [join [lrange $wrong 0 3] {, }]"
}
if {[llength $extra]} {
  append figure ", [llength $extra] not in the plan: [join [lrange $extra 0 3] {, }]"
}
check "count by kind" [expr {$clusters > 0 && $missing == 0 && [llength $wrong] == 0 && [llength $extra] == 0}] $figure

# Spares that a fix has taken
# SPARE_USED names a list of instances, one a line, with blank lines and # comments.
set used [dict create]
set list_faults {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set list_file $::env(SPARE_USED)
  if {[catch {set stream [open $list_file]; set lines [split [read $stream] \n]; close $stream} message]} {
    lappend list_faults "cannot read the list $list_file ($message)"
    set lines {}
  }
  set line_number 0
  foreach line $lines {
    incr line_number
    set name [string trim [lindex [split $line #] 0]]
    if {$name eq ""} {
      continue
    }
    if {![regexp {^\S+$} $name]} {
      lappend list_faults "line $line_number of $list_file is not one name"
    } elseif {![dict exists $expected $name]} {
      lappend list_faults "$name is not a spare of the plan"
    } elseif {[lindex [dict get $expected $name] 1] eq "tielo"} {
      lappend list_faults "$name drives the tie net"
    } elseif {![dict exists $present $name]} {
      lappend list_faults "$name is missing"
    } else {
      dict set used $name [lindex [dict get $expected $name] 1]
    }
  }
}

# A tie net is a cluster's own tie net or any net that a tie cell other than OWNER drives
proc tie_net {net {owner ""}} {
  if {[regexp {^spare_c[0-9]+_lo$} [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $owner
        && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return 1
    }
  }
  return 0
}

# Share of the standard cells at synthesis
set netlist $::env(SPARE_SYNTH_NETLIST)
if {![file readable $netlist]} {
  check "synthesis share" 0 "no synthesized netlist $netlist"
} else {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set standard_cells 0
  set masters [dict create]
  foreach {line master} [regexp -all -inline -line {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
    if {![dict exists $masters $master]} {
      set found [$db findMaster $master]
      dict set masters $master [expr {$found ne "NULL" && ![$found isBlock]}]
    }
    incr standard_cells [dict get $masters $master]
  }
  unset text
  if {$standard_cells == 0} {
    check "synthesis share" 0 "no standard cells in $netlist"
  } else {
    set share [expr {100.0 * $spares / $standard_cells}]
    check "synthesis share" [expr {$share >= $share_low && $share <= $share_high}] \
      [format "%d spares are %.2f%% of %d standard cells at synthesis (%.0f%% to %.0f%%)" \
        $spares $share $standard_cells $share_low $share_high]
  }
}

# Placement at the plan's places
# Each row of a cluster runs from the origin in the order of the shared
# definition, with the gap sites between cells.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set not_fixed {}
set moved {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  lassign [lindex $::spare_sites $cluster] origin_x origin_y
  set cursor [list $origin_x $origin_x]
  foreach cell [spare_cells] {
    lassign $cell kind index master_name row
    set name [spare_name $cluster $kind $index]
    set x [lindex $cursor $row]
    set y [expr {$origin_y + $row * $row_height}]
    lset cursor $row [expr {$x + [[$db findMaster $master_name] getWidth] + $::spare_gap_sites * $site_width}]
    if {![dict exists $present $name]} {
      continue
    }
    set inst [dict get $present $name]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend not_fixed "$name ([$inst getPlacementStatus])"
    }
    lassign [$inst getLocation] placed_x placed_y
    set orient [expr {[dict exists $row_orients $y] ? [dict get $row_orients $y] : "none"}]
    if {$placed_x != $x || $placed_y != $y || [$inst getOrient] ne $orient} {
      lappend moved "$name at [um $placed_x 3] [um $placed_y 3] [$inst getOrient], plan [um $x 3] [um $y 3] $orient"
    }
  }
}

# Overlaps with any other cell, by row of the spare cells
set by_row [dict create]
dict for {name inst} $present {
  set box [$inst getBBox]
  dict lappend by_row [expr {[$box yMin] / $row_height}] [list $name [$box xMin] [$box xMax]]
}
set overlaps {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
    if {![dict exists $by_row $row]} {
      continue
    }
    foreach spare [dict get $by_row $row] {
      lassign $spare name x0 x1
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        lappend overlaps "[$inst getName] on $name"
      }
    }
  }
}
set placement_errors [catch {check_placement} message]
set figure "[dict size $present] cells, [llength $not_fixed] not fixed, [llength $moved] off their plan place, [llength $overlaps] overlapped"
foreach faults [list $not_fixed $moved $overlaps] {
  if {[llength $faults]} {
    append figure ": [join [lrange $faults 0 2] {, }]"
  }
}
append figure [expr {$placement_errors ? ", illegal: [string range $message 0 120]" : ", placement legal"}]
check "placement" [expr {[dict size $present] > 0 && [llength $not_fixed] == 0 && [llength $moved] == 0
                         && [llength $overlaps] == 0 && !$placement_errors}] $figure

# Spares by bin
# Each bin lists the spares within the reach of any point in it, as flat
# {x y kind flop} entries, so that a cell looks at its own bin alone.
set bin_size [expr {round(5.0 * $dbu)}]
set reach [expr {round($reach_bound * $dbu)}]
set spare_points {}
dict for {name inst} $present {
  lassign [dict get $expected $name] cluster kind
  set kind_index [lsearch -exact $kinds $kind]
  if {$kind_index < 0 || [dict exists $used $name]} {
    continue
  }
  set flop 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set flop 1
    }
  }
  lappend spare_points {*}[centre $inst] $kind_index $flop
}
set die [$block getDieArea]
set columns [expr {[$die xMax] / $bin_size + 1}]
set bin_rows [expr {[$die yMax] / $bin_size + 1}]
set bins [dict create]
for {set column 0} {$column < $columns} {incr column} {
  set x0 [expr {$column * $bin_size}]
  set x1 [expr {$x0 + $bin_size}]
  for {set bin_row 0} {$bin_row < $bin_rows} {incr bin_row} {
    set y0 [expr {$bin_row * $bin_size}]
    set y1 [expr {$y0 + $bin_size}]
    set entries {}
    foreach {x y kind flop} $spare_points {
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      if {$dx + $dy <= $reach} {
        lappend entries $x $y $kind $flop
      }
    }
    dict set bins $column,$bin_row $entries
  }
}

# Nearest spare of each kind and the spares within reach of a point: a list of
# the distances by kind, then the gates and flops within reach. A kind with no
# spare in the bin is looked for over the whole block.
proc spares_near {x y} {
  global bins bin_size reach kinds spare_points
  set nearest [lrepeat [llength $kinds] 1000000000]
  set gates 0
  set flops 0
  foreach {sx sy kind flop} [dict get $bins [expr {$x / $bin_size}],[expr {$y / $bin_size}]] {
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < [lindex $nearest $kind]} {
      lset nearest $kind $distance
    }
    if {$distance <= $reach} {
      if {$flop} {
        incr flops
      } else {
        incr gates
      }
    }
  }
  if {[lsearch -exact $nearest 1000000000] >= 0} {
    foreach {sx sy kind flop} $spare_points {
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < [lindex $nearest $kind]} {
        lset nearest $kind $distance
      }
    }
  }
  return [list {*}$nearest $gates $flops]
}

# Unit regions, first match
set regions {
  setup {u_binning.u_setup.*}
  {test lanes} {u_binning.u_walker.g_lane*}
  walker {u_binning.u_walker.* u_binning.u_queue.*}
  {write queue and write master} {u_list_builder.u_writer.*}
  {list builder and banks} {u_list_builder.*}
  {register slave} {u_regs.* u_axil_reset.*}
  {triangle skid} {u_binning.u_skid.*}
}
set region_names {}
foreach {region patterns} $regions {
  lappend region_names $region
}
lappend region_names other

# Distance and reach of every logic cell
# Once a fix has taken spares, a kind that its cluster held once is next found in
# a neighbouring cluster, which the second reach of 30 um gives, so the distance
# bound of the base layers becomes the reach bound.
if {[dict size $used] > 0} {
  set distance_bound $reach_bound
}
set worst [lrepeat [llength $kinds] {0 {}}]
set far_cells 0
set short_cells 0
set shortest {}
set region_least [dict create]
set logic_cells 0
set started [clock milliseconds]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  incr logic_cells
  lassign [centre $inst] x y
  set found [spares_near $x $y]
  set far 0
  for {set kind 0} {$kind < [llength $kinds]} {incr kind} {
    set distance [lindex $found $kind]
    if {$distance > [lindex $worst $kind 0]} {
      lset worst $kind [list $distance $name]
    }
    if {$distance > $distance_bound * $dbu} {
      set far 1
    }
  }
  incr far_cells $far

  set plain [string map {\\ {}} $name]
  set region other
  foreach {candidate patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        set region $candidate
        break
      }
    }
    if {$region ne "other"} {
      break
    }
  }
  lassign [lrange $found end-1 end] gates flops
  if {![dict exists $region_least $region]} {
    dict set region_least $region [list $gates $flops 0]
  }
  lassign [dict get $region_least $region] least_gates least_flops members
  dict set region_least $region [list [expr {min($least_gates, $gates)}] [expr {min($least_flops, $flops)}] [incr members]]
  if {$gates < $reach_gates || $flops < $reach_flops} {
    incr short_cells
    if {$shortest eq "" || $gates + $flops < [lindex $shortest 1] + [lindex $shortest 2]} {
      set shortest [list $plain $gates $flops]
    }
  }
}
set search_time [expr {([clock milliseconds] - $started) / 1000.0}]

set kind_figures {}
set worst_distance 0
set worst_figure ""
foreach kind $kinds entry $worst {
  lassign $entry distance name
  lappend kind_figures "$kind [um $distance]"
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_figure "[string map {\\ {}} $name] [um $distance] um from a $kind"
  }
}
check "distance" [expr {$logic_cells > 0 && $far_cells == 0}] \
  "$far_cells of $logic_cells logic cells farther than $distance_bound um from a kind; worst by kind [join $kind_figures {, }] um; worst cell $worst_figure"

set region_figures {}
foreach region $region_names {
  if {[dict exists $region_least $region]} {
    lassign [dict get $region_least $region] least_gates least_flops members
    lappend region_figures "$region $least_gates/$least_flops of $members cells"
  } else {
    lappend region_figures "$region no cells"
  }
}
set figure "$short_cells of $logic_cells logic cells short of $reach_gates gates and $reach_flops flops within $reach_bound um;\
  least gates/flops by region: [join $region_figures {, }]"
if {$shortest ne ""} {
  append figure "; worst cell [lindex $shortest 0] with [lindex $shortest 1] gates and [lindex $shortest 2] flops"
}
check "reach" [expr {$logic_cells > 0 && $short_cells == 0}] $figure

# Ties: every spare input that no fix takes on its own cluster's tie net, driven by
# its TIELO alone
set inputs 0
set bad_inputs {}
dict for {name inst} $present {
  lassign [dict get $expected $name] cluster kind
  if {$kind in $tie_kinds || [dict exists $used $name]} {
    continue
  }
  set tie_net [spare_name $cluster lo ""]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend bad_inputs "$name/[[$iterm getMTerm] getName] floating"
    } elseif {[$net getName] ne $tie_net} {
      lappend bad_inputs "$name/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
set bad_nets {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set tie_net [spare_name $cluster lo ""]
  set tie_cell [spare_name $cluster tielo ""]
  set net [$block findNet $tie_net]
  if {$net eq "NULL"} {
    lappend bad_nets "$tie_net missing"
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    set pin "$inst_name/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend drivers $pin
    } elseif {![string match [spare_name $cluster "" ""]* $inst_name]} {
      lappend bad_nets "$tie_net loads $pin"
    }
  }
  if {[llength $drivers] != 1 || ![string match $tie_cell/* [lindex $drivers 0]]} {
    lappend bad_nets "$tie_net driven by [expr {[llength $drivers] ? [join $drivers { }] : {nothing}}]"
  }
  foreach bterm [$net getBTerms] {
    lappend bad_nets "$tie_net on port [$bterm getName]"
  }
}
set figure "[expr {$inputs - [llength $bad_inputs]}] of $inputs spare inputs on their cluster's tie net, [llength $bad_nets] faults on $clusters tie nets"
if {[llength $bad_inputs]} {
  append figure ", off their net: [join [lrange $bad_inputs 0 3] {, }]"
}
if {[llength $bad_nets]} {
  append figure ", [join [lrange $bad_nets 0 3] {, }]"
}
check "ties" [expr {$inputs > 0 && [llength $bad_inputs] == 0 && [llength $bad_nets] == 0}] $figure

# Open outputs of the spares and TIEHI cells that no fix takes
set outputs 0
set connected {}
dict for {name inst} $present {
  lassign [dict get $expected $name] cluster kind
  if {$kind eq "tielo" || [dict exists $used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    if {[$iterm getNet] ne "NULL"} {
      lappend connected "$name/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
    }
  }
}
check "open outputs" [expr {$outputs > 0 && [llength $connected] == 0}] \
  "[expr {$outputs - [llength $connected]}] of $outputs outputs open[expr {[llength $connected] ? ", connected: [join [lrange $connected 0 3] {, }]" : ""}]"

# Used spares on their fix's nets
# A used gate may keep an input on its tie net where its function needs a 0, but
# needs at least one input off it. A used flop's clock must come off the ties.
set wiring_faults {}
dict for {name kind} $used {
  set inst [dict get $present $name]
  set tie_name [spare_name [lindex [dict get $expected $name] 0] lo ""]
  set inputs_taken 0
  foreach iterm [$inst getITerms] {
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend wiring_faults "$pin floating"
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [tie_net $net]} {
        lappend wiring_faults "$pin on tie net [$net getName]"
      } elseif {[$net getName] ne $tie_name} {
        incr inputs_taken
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        lappend wiring_faults "$pin open"
        continue
      }
      if {[tie_net $net $inst]} {
        lappend wiring_faults "$pin on tie net [$net getName]"
        continue
      }
      set loads 0
      set drivers 0
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {[$other isInputSignal]} {
          incr loads
        } elseif {[$other isOutputSignal]} {
          incr drivers
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
          incr loads
        }
      }
      if {$loads == 0} {
        lappend wiring_faults "$pin on [$net getName] without a load"
      }
      if {$drivers > 0} {
        lappend wiring_faults "$pin on [$net getName] with another driver"
      }
    }
  }
  if {$kind ni $tie_kinds && $inputs_taken == 0} {
    lappend wiring_faults "$name with every input on $tie_name"
  }
}

# Wired spares missing from the list
set unlisted {}
dict for {name inst} $present {
  lassign [dict get $expected $name] cluster kind
  if {$kind eq "tielo" || [dict exists $used $name]} {
    continue
  }
  set tie_name [spare_name $cluster lo ""]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isOutputSignal] || ([$iterm isInputSignal] && [$net getName] ne $tie_name))} {
      lappend unlisted $name
      break
    }
  }
}

set left [dict create]
dict for {name inst} $present {
  set kind [lindex [dict get $expected $name] 1]
  if {$kind in $kinds && ![dict exists $used $name]} {
    dict incr left $kind
  }
}
set left_figures {}
foreach kind $kinds {
  lappend left_figures "$kind [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]"
}
set used_figures {}
dict for {name kind} $used {
  lappend used_figures "$name $kind"
}
set figure [expr {[dict size $used] ? "[dict size $used] used ([join $used_figures {, }])" : "none used"}]
append figure "; spares left: [join $left_figures {, }]"
if {[llength $list_faults]} {
  append figure "; list: [join [lrange $list_faults 0 3] {, }]"
}
if {[llength $wiring_faults]} {
  append figure "; not on a fix's nets: [join [lrange $wiring_faults 0 5] {, }]"
}
if {[llength $unlisted]} {
  append figure "; used but not listed: [join [lrange $unlisted 0 5] {, }]"
}
check "used spares" [expr {[llength $list_faults] == 0 && [llength $wiring_faults] == 0 && [llength $unlisted] == 0}] $figure

puts [format "spare check: %d logic cells searched in %.1f s" $logic_cells $search_time]
if {$failures} {
  puts "spare check: $failures failed"
  exit 1
}
puts "spare check: all passed"
