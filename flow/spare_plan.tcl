# Spare cluster origins from a global placement, written to SPARE_SITES
# Cells named spare_* are left out, so a placement that already holds the
# spares gives the same plan.

source [file join [file dirname [info script]] spares.tcl]

read_db $::env(SPARE_PLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set first_clusters $::env(SPARE_FIRST_CLUSTERS)
set reach [expr {round($::env(SPARE_PLAN_REACH) * $dbu)}]
set second_reach [expr {round($::env(SPARE_PLAN_SECOND_REACH) * $dbu)}]
set spacing [expr {round(2.16 * $dbu)}]
lassign [spare_row_sites] sites_low sites_high
set width [expr {max($sites_low, $sites_high) * 54}]

# Logic cells at their global placement
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set logic_count [llength $points]

# Port registers and the SRAMs' hold buffers end up inside the keep-outs, so
# the rows there are sampled every 2 um as well
set keepouts [spare_keepouts]
set base [[$block getCoreArea] yMin]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - $base) / 270}] [list [$box xMin] [$box xMax]]
}
set step [expr {2 * $dbu}]
foreach rect $keepouts {
  lassign $rect kind name x0 y0 x1 y1
  for {set x [expr {max($x0, [$core xMin]) + $step / 2}]} {$x < min($x1, [$core xMax])} {incr x $step} {
    for {set y [expr {max($y0, [$core yMin]) + $step / 2}]} {$y < min($y1, [$core yMax])} {incr y $step} {
      set row [expr {($y - $base) / 270}]
      if {![dict exists $row_spans $row]} {
        continue
      }
      foreach span [dict get $row_spans $row] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          lappend points [list $x $y]
          break
        }
      }
    }
  }
}
set sample_count [expr {[llength $points] - $logic_count}]

# Placing a cluster adds its outline, grown by the spacing, to the keep-outs
set cuts [spare_fixed_cuts 1]
set origins {}
proc place_cluster {x y} {
  global cuts keepouts origins width spacing
  set pairs [spare_row_pairs $cuts $keepouts]
  set origin [spare_nearest_origin $pairs $width $x $y 40000]
  if {$origin eq ""} {
    error "spare_plan: no free origin within 40 um of $x $y"
  }
  lassign $origin ox oy
  lappend origins [list $ox $oy]
  lappend keepouts [list spare [llength $origins] [expr {$ox - $spacing}] [expr {$oy - $spacing}] \
    [expr {$ox + $width + $spacing}] [expr {$oy + 540 + $spacing}]]
  return [list $ox $oy]
}

# First clusters by tile, in proportion to the logic cells of each
set columns 8
set rows 6
set tile_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set tiles [dict create]
foreach point [lrange $points 0 [expr {$logic_count - 1}]] {
  lassign $point x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  dict lappend tiles [list $column $row] $point
}
set counts [dict create]
set remainders {}
set given 0
foreach tile [lsort [dict keys $tiles]] {
  set share [expr {double([llength [dict get $tiles $tile]]) * $first_clusters / $logic_count}]
  dict set counts $tile [expr {int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $tile [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $first_clusters} {
    break
  }
  dict incr counts [lindex $entry 0]
  incr given
}

# Within a tile, one cluster at the centroid of each equal slice of its cells by x
foreach tile [lsort [dict keys $counts]] {
  set count [dict get $counts $tile]
  if {$count == 0} {
    continue
  }
  set cells [lsort -integer -index 0 [dict get $tiles $tile]]
  set size [expr {[llength $cells] / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set sum_x 0
    set sum_y 0
    set group [lrange $cells [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    place_cluster [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
}
set first_count [llength $origins]

# Coverage: every point needs one cluster centre within the reach and a second
# one within the second reach
proc centre_distance {point origin} {
  global width
  expr {abs([lindex $point 0] - [lindex $origin 0] - $width / 2) + abs([lindex $point 1] - [lindex $origin 1] - 270)}
}
set nearest {}
foreach point $points {
  set first 1e12
  set second 1e12
  foreach origin $origins {
    set distance [centre_distance $point $origin]
    if {$distance < $first} {
      set second $first
      set first $distance
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  lappend nearest [list $first $second]
}
for {set added 0} {$added < 200} {incr added} {
  set worst 0.0
  set worst_index -1
  set index 0
  foreach pair $nearest {
    set excess [expr {max([lindex $pair 0] - $reach, [lindex $pair 1] - $second_reach)}]
    if {$excess > $worst} {
      set worst $excess
      set worst_index $index
    }
    incr index
  }
  if {$worst_index < 0} {
    break
  }
  lassign [lindex $points $worst_index] x y
  set origin [place_cluster $x $y]
  set index 0
  foreach point $points pair $nearest {
    lassign $pair first second
    set distance [centre_distance $point $origin]
    if {$distance < $first} {
      lset nearest $index [list $distance $first]
    } elseif {$distance < $second} {
      lset nearest $index [list $first $distance]
    }
    incr index
  }
}

set worst_first 0
set worst_second 0
foreach pair $nearest {
  set worst_first [expr {max($worst_first, [lindex $pair 0])}]
  set worst_second [expr {max($worst_second, [lindex $pair 1])}]
}
puts [format "spare_plan: %d logic cells and %d keep-out samples, %d clusters by tile and %d for reach, nearest centre at most %.1f um, second nearest %.1f um" \
  $logic_count $sample_count $first_count [expr {[llength $origins] - $first_count}] \
  [expr {$worst_first / double($dbu)}] [expr {$worst_second / double($dbu)}]]
if {$worst_first > $reach || $worst_second > $second_reach} {
  error "spare_plan: reach of $::env(SPARE_PLAN_REACH) and $::env(SPARE_PLAN_SECOND_REACH) um not met"
}

# Sites, numbered from south-west to north-east
set stream [open $::env(SPARE_SITES) w]
puts $stream "# Spare cluster origins in dbu, lower left corner of the lower row"
puts $stream "# Generated by flow/spare_plan.tcl (make spare-plan) from $::env(SPARE_PLAN_SOURCE)"
puts $stream "set ::spare_sites \{"
foreach origin [lsort -integer -index 1 [lsort -integer -index 0 $origins]] {
  puts $stream "  {$origin}"
}
puts $stream "\}"
close $stream
puts "spare_plan: [llength $origins] clusters written to $::env(SPARE_SITES)"
