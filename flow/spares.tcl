# Spare cell clusters, shared by the plan, the flow stage and the checks

# Kinds in a cluster: kind, master, count, row (0 or 1)
# One LVT buffer serves setup fixes, since a Vt swap needs the base layers.
set ::spare_kinds {
  flop    SDFHx1_ASAP7_75t_R   2 0
  inv     INVx2_ASAP7_75t_R    2 0
  buf     BUFx2_ASAP7_75t_R    1 0
  nand2   NAND2x1_ASAP7_75t_R  2 0
  fastbuf BUFx4f_ASAP7_75t_L   1 1
  nor2    NOR2x1_ASAP7_75t_R   2 1
  ao21    AO21x1_ASAP7_75t_R   1 1
  ao22    AO22x1_ASAP7_75t_R   1 1
  oa21    OA21x2_ASAP7_75t_R   1 1
  oa22    OA22x2_ASAP7_75t_R   1 1
  xor2    XOR2x2_ASAP7_75t_R   1 1
}

# Tie cells: the low one drives every input of the cluster, the high one is kept
# for a fix that needs a constant one
set ::spare_ties {
  tielo TIELOx1_ASAP7_75t_R 0
  tiehi TIEHIx1_ASAP7_75t_R 1
}

# One free site between cells eases pin access on M1 and M2
set ::spare_gap_sites 1

# Keep-outs in um: around each SRAM, in front of its pin edge where the hold
# buffers of its inputs go, and inward of each interface's pins where the port
# registers stand
set ::spare_macro_keepout 2.16
set ::spare_pin_edge_keepout 4.32
set ::spare_port_zone_depth 10.8
set ::spare_port_zone_margin 2.16
set ::spare_port_interfaces {tri_* m_axi_* {s_axil_* irq}}

# Instance names: spare_<cluster>_<kind><index>, spare_<cluster>_<tie>
proc spare_name {cluster kind index} {
  if {$index eq ""} {
    return [format "spare_c%02d_%s" $cluster $kind]
  }
  return [format "spare_c%02d_%s_%d" $cluster $kind $index]
}

# Cells of one cluster in row order: {name_kind index master row}
proc spare_cells {} {
  set cells {}
  foreach {tie master row} $::spare_ties {
    lappend cells [list $tie "" $master $row]
  }
  foreach {kind master count row} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index $master $row]
    }
  }
  return $cells
}

# Widths of the two rows of a cluster in sites, gaps included
proc spare_row_sites {} {
  set db [ord::get_db]
  set sites {0 0}
  foreach cell [spare_cells] {
    lassign $cell kind index master row
    set width [expr {[[$db findMaster $master] getWidth] / 54}]
    lset sites $row [expr {[lindex $sites $row] + $width + $::spare_gap_sites}]
  }
  return $sites
}

# Keep-out rectangles in dbu: SRAMs with their pin edge, and the port register zones
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set around [expr {round($::spare_macro_keepout * $dbu)}]
  set front [expr {round($::spare_pin_edge_keepout * $dbu)}]
  set rects {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $around}]
    set right [expr {[$box xMax] + $around}]
    if {[$inst getOrient] eq "MY"} {
      incr right $front
    } else {
      incr left -$front
    }
    lappend rects [list macro [$inst getName] $left [expr {[$box yMin] - $around}] $right [expr {[$box yMax] + $around}]]
  }

  # Each pin's zone runs inward from the core edge, and neighbouring zones merge
  set core [$block getCoreArea]
  set depth [expr {round($::spare_port_zone_depth * $dbu)}]
  set margin [expr {round($::spare_port_zone_margin * $dbu)}]
  foreach patterns $::spare_port_interfaces {
    set spans [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set match 1
        }
      }
      if {!$match} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [spare_pin_side $core $x $y]
      set along [expr {$side in {west east} ? $y : $x}]
      dict lappend spans $side [list [expr {$along - $margin}] [expr {$along + $margin}]]
    }
    dict for {side intervals} $spans {
      set merged {}
      foreach interval [lsort -integer -index 0 $intervals] {
        if {[llength $merged] && [lindex $interval 0] <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], [lindex $interval 1])}]
        } else {
          lappend merged $interval
        }
      }
      foreach interval $merged {
        lassign $interval low high
        switch $side {
          west  { set rect [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
          east  { set rect [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
          south { set rect [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
          north { set rect [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
        }
        lappend rects [list port "[lindex $patterns 0] $side" {*}$rect]
      }
    }
  }
  return $rects
}

proc spare_pin_side {core x y} {
  set gaps [list west [expr {$x - [$core xMin]}] east [expr {[$core xMax] - $x}] \
    south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}]]
  set side west
  set best 1e18
  foreach {name gap} $gaps {
    if {$gap < $best} {
      set best $gap
      set side $name
    }
  }
  return $side
}

# Cuts of the rows by fixed cells (taps, end caps, placed spares), in dbu: a dict
# of row y to {x0 x1} intervals. With SKIP_SPARES the spares are left out.
proc spare_fixed_cuts {skip_spares} {
  set block [ord::get_db_block]
  set base [[$block getCoreArea] yMin]
  set cuts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    if {$skip_spares && [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $base) / 270}]
    set last [expr {([$box yMax] - $base - 1) / 270}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend cuts [expr {$base + $row * 270}] [list [$box xMin] [$box xMax]]
    }
  }
  return $cuts
}

# Free spans of each pair of rows: {y_low orient_low orient_high {{x0 x1} ...}}
# The fixed cuts and the rectangles {kind name x0 y0 x1 y1} are taken out.
proc spare_row_pairs {cuts rects} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  set pairs {}
  set ys [lsort -integer [dict keys $rows]]
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    if {$high - $low != 270} {
      continue
    }
    set spans {}
    foreach a [dict get $rows $low] {
      foreach b [dict get $rows $high] {
        set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
        set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$x1 > $x0} {
          lappend spans [list $x0 $x1]
        }
      }
    }
    set pair_cuts {}
    foreach y [list $low $high] {
      if {[dict exists $cuts $y]} {
        lappend pair_cuts {*}[dict get $cuts $y]
      }
    }
    foreach rect $rects {
      lassign $rect kind name x0 y0 x1 y1
      if {$y0 < $high + 270 && $y1 > $low} {
        lappend pair_cuts [list $x0 $x1]
      }
    }
    foreach cut $pair_cuts {
      lassign $cut c0 c1
      set next {}
      foreach span $spans {
        lassign $span x0 x1
        if {$c1 <= $x0 || $c0 >= $x1} {
          lappend next $span
          continue
        }
        if {$c0 > $x0} {
          lappend next [list $x0 $c0]
        }
        if {$c1 < $x1} {
          lappend next [list $c1 $x1]
        }
      }
      set spans $next
    }
    lappend pairs [list $low [lindex [dict get $rows $low] 0 2] [lindex [dict get $rows $high] 0 2] $spans]
  }
  return $pairs
}

# Nearest free cluster origin to a point, as {x y distance}, or {} when none
# lies within REACH (all in dbu). WIDTH is the cluster's width.
proc spare_nearest_origin {pairs width x y reach} {
  set site 54
  set best {}
  foreach pair $pairs {
    lassign $pair low orient_low orient_high spans
    set dy [expr {abs($low + 270 - $y)}]
    if {$dy > $reach} {
      continue
    }
    foreach span $spans {
      lassign $span x0 x1
      set first [expr {(($x0 + $site - 1) / $site) * $site}]
      set last [expr {(($x1 - $width) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set want [expr {(($x - $width / 2) / $site) * $site}]
      set origin [expr {min(max($want, $first), $last)}]
      set distance [expr {abs($origin + $width / 2 - $x) + $dy}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $origin $low $distance]
      }
    }
  }
  return $best
}

# Whether a cluster fits at an origin
proc spare_fits {pairs width x y} {
  foreach pair $pairs {
    lassign $pair low orient_low orient_high spans
    if {$low != $y} {
      continue
    }
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}
