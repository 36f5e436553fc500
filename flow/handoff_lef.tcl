# Abstract LEF of the routed block

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Supply pins on M8
# The grid makes pins of its M9 straps only. The M8 straps join them here as
# further pin shapes, in this session alone, so the top can land on either layer.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set pin_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  if {"M8" in $pin_layers} {
    continue
  }
  set net [$block findNet $net_name]
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# Pin shapes by layer, grown by the layer's minimum spacing
set pin_holes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend pin_holes [$layer getName] [list \
        [expr {[$box xMin] - [$die xMin] - $space}] [expr {[$box yMin] - [$die yMin] - $space}] \
        [expr {[$box xMax] - [$die xMin] + $space}] [expr {[$box yMax] - [$die yMin] + $space}]]
    }
  }
}

# Rectangles of OUTER less HOLES, in vertical slabs that are merged where they repeat
proc subtract {outer holes} {
  lassign $outer ox0 oy0 ox1 oy1
  set clipped {}
  set xs [list $ox0 $ox1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set hx0 [expr {max($hx0, $ox0)}]
    set hy0 [expr {max($hy0, $oy0)}]
    set hx1 [expr {min($hx1, $ox1)}]
    set hy1 [expr {min($hy1, $oy1)}]
    if {$hx0 < $hx1 && $hy0 < $hy1} {
      lappend clipped [list $hx0 $hy0 $hx1 $hy1]
      lappend xs $hx0 $hx1
    }
  }
  set xs [lsort -integer -unique $xs]

  set result {}
  set growing {}
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set spans {}
    foreach hole $clipped {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $xa && $hx1 >= $xb} {
        lappend spans [list $hy0 $hy1]
      }
    }
    set free {}
    set y $oy0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sy0 sy1
      if {$sy0 > $y} {
        lappend free [list $y $sy0]
      }
      set y [expr {max($y, $sy1)}]
    }
    if {$y < $oy1} {
      lappend free [list $y $oy1]
    }

    set next {}
    dict for {span start} $growing {
      if {$span in $free} {
        dict set next $span $start
      } else {
        lappend result [list $start [lindex $span 0] $xa [lindex $span 1]]
      }
    }
    foreach span $free {
      if {![dict exists $next $span]} {
        dict set next $span $xa
      }
    }
    set growing $next
  }
  dict for {span start} $growing {
    lappend result [list $start [lindex $span 0] $ox1 [lindex $span 1]]
  }
  return $result
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Obstructions
# The writer blocks each used layer over the whole die, pins included, which would
# leave the top no way onto a pin. Each die-wide obstruction is cut back here to
# the pins' minimum spacing.
set die_box [list 0 0 [$die dx] [$die dy]]
set source_file [open $::env(HANDOFF_RAW_LEF)]
set lines [split [read -nonewline $source_file] "\n"]
close $source_file
set output [open $::env(HANDOFF_LEF) w]
set in_obstructions 0
set layer ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    if {$box eq $die_box && [dict exists $pin_holes $layer]} {
      foreach piece [subtract $die_box [dict get $pin_holes $layer]] {
        puts $output "${indent}RECT  [join [lmap value $piece {microns $value}] { }] ;"
      }
      incr cut
      continue
    }
  }
  puts $output $line
}
close $output
puts "Obstructions cut back around the pins on $cut layers"
