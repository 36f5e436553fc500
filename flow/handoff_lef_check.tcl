# Abstract LEF held against the routed database it was written from and the pin map
# Prints one line a check and exits 1 if any fails.

read_db $::env(HANDOFF_ODB)
read_lef $::env(HANDOFF_LEF)

set block [ord::get_db_block]
set design [$block getName]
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

# A count with the first few names
proc listed {names} {
  if {[llength $names] == 0} {
    return 0
  }
  return "[llength $names] ([join [lrange $names 0 4] {, }])"
}

proc grown {box space} {
  lassign $box x_low y_low x_high y_high
  return [list [expr {$x_low - $space}] [expr {$y_low - $space}] [expr {$x_high + $space}] [expr {$y_high + $space}]]
}

proc spacing {layer} {
  return [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The block's macro in the LEF
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL  LEF macro: no MACRO $design in $::env(HANDOFF_LEF)"
  exit 1
}

# Outline
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [$die dx]
set height [$die dy]
check "LEF size" [expr {[$master getWidth] == $width && [$master getHeight] == $height && [$master getType] eq "BLOCK"}] \
  "[$master getType] [um [$master getWidth]] x [um [$master getHeight]] um (die [um $width] x [um $height] um)"

# Shapes of a master pin or of a block pin, by layer, in the macro's coordinates
proc master_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc block_shapes {bterm} {
  global x0 y0
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] \
        [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
  return $shapes
}

proc same_shapes {a b} {
  if {[lsort [dict keys $a]] ne [lsort [dict keys $b]]} {
    return 0
  }
  dict for {layer boxes} $a {
    if {[lsort [dict get $b $layer]] ne [lsort $boxes]} {
      return 0
    }
  }
  return 1
}

# Edge that a shape touches, in the macro's coordinates
proc edge_of {box} {
  global width height
  lassign $box bx0 by0 bx1 by1
  if {$bx0 == 0} { return west }
  if {$bx1 == $width} { return east }
  if {$by1 == $height} { return north }
  if {$by0 == 0} { return south }
  return inside
}

# Pins: the same names, directions, layers and shapes as the block's
set missing {}
set wrong {}
set off_edge {}
set sides {}
set pin_shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set shapes [master_shapes $mterm]
  dict for {layer boxes} $shapes {
    foreach box $boxes {
      dict lappend pin_shapes $layer [list $name $box]
    }
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend wrong "$name [$mterm getIoType]/[$mterm getSigType]"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![same_shapes $shapes [block_shapes $bterm]]} {
    lappend wrong "$name shapes"
    continue
  }
  dict for {layer boxes} $shapes {
    foreach box $boxes {
      set edge [edge_of $box]
      if {$edge eq "inside"} {
        lappend off_edge $name
      } else {
        dict incr sides "$edge $layer"
      }
    }
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
set side_text {}
foreach key [lsort [dict keys $sides]] {
  lappend side_text "[dict get $sides $key] [lindex $key 0] on [lindex $key 1]"
}
check "LEF pins" [expr {[llength $missing] + [llength $wrong] + [llength $extra] == 0}] \
  "[llength [$master getMTerms]] in the LEF, [llength [$block getBTerms]] in the block, missing [listed $missing], differing [listed $wrong], extra [listed $extra]"
check "LEF pin edges" [expr {[llength $off_edge] == 0 && [dict size $sides] > 0}] \
  "[join $side_text {, }], off the edge [listed $off_edge]"

# Outline and signal pins against the pin map of release 1.0, to the database unit
source $::env(PIN_MAP)
lassign $pin_map_outline map_width map_height
check "LEF outline" [expr {[$master getWidth] == [ord::microns_to_dbu $map_width] && [$master getHeight] == [ord::microns_to_dbu $map_height]}] \
  "[um [$master getWidth]] x [um [$master getHeight]] um (map $map_width x $map_height um)"

set absent {}
set moved {}
set other_layer {}
set wrong_direction {}
set mapped {}
foreach row $pin_map {
  lassign $row name direction layer x_low y_low x_high y_high
  dict set mapped $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend absent $name
    continue
  }
  if {[$mterm getIoType] ne $direction} {
    lappend wrong_direction $name
  }
  set shapes [master_shapes $mterm]
  if {[dict keys $shapes] ne [list $layer]} {
    lappend other_layer "$name [dict keys $shapes]"
    continue
  }
  set box {}
  foreach value [list $x_low $y_low $x_high $y_high] {
    lappend box [ord::microns_to_dbu $value]
  }
  if {[dict get $shapes $layer] ne [list $box]} {
    lappend moved $name
  }
}
set unmapped {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $mapped [$mterm getName]]} {
    lappend unmapped [$mterm getName]
  }
}
check "LEF pin map" [expr {[llength $absent] + [llength $moved] + [llength $other_layer] + [llength $wrong_direction] + [llength $unmapped] == 0 && [dict size $mapped] > 0}] \
  "[dict size $mapped] pins in the map, missing [listed $absent], moved [listed $moved], on another layer [listed $other_layer], of another direction [listed $wrong_direction], not in the map [listed $unmapped]"

# Supply pins: every strap of the block's own grid on the top two layers
set supply_layers {M8 M9}
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    check "LEF supply $net" 0 "no pin"
    continue
  }
  set shapes [master_shapes $mterm]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in $supply_layers} {
        dict lappend straps [[$wire getTechLayer] getName] \
          [list [expr {[$wire xMin] - $x0}] [expr {[$wire yMin] - $y0}] [expr {[$wire xMax] - $x0}] [expr {[$wire yMax] - $y0}]]
      }
    }
  }
  set counts {}
  foreach layer $supply_layers {
    set pins [expr {[dict exists $shapes $layer] ? [llength [dict get $shapes $layer]] : 0}]
    set grid [expr {[dict exists $straps $layer] ? [llength [dict get $straps $layer]] : 0}]
    lappend counts "$pins of $grid straps on $layer"
  }
  set passed [expr {[$mterm getSigType] eq $use && [dict size $straps] == [llength $supply_layers] && [same_shapes $shapes $straps]}]
  check "LEF supply $net" $passed "[$mterm getSigType], [join $counts {, }]"
}

# Obstructions: every metal layer of the block is closed over the core by its
# obstructions and its pins with their spacing, and no obstruction comes nearer a
# pin than that spacing
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] - $x0}] [expr {[$core yMin] - $y0}] [expr {[$core xMax] - $x0}] [expr {[$core yMax] - $y0}]]

# Area of the part of BOX that RECTANGLES cover
proc covered_area {box rectangles} {
  lassign $box bx0 by0 bx1 by1
  set clipped {}
  set xs [list $bx0 $bx1]
  foreach rectangle $rectangles {
    lassign $rectangle rx0 ry0 rx1 ry1
    set rx0 [expr {max($rx0, $bx0)}]
    set ry0 [expr {max($ry0, $by0)}]
    set rx1 [expr {min($rx1, $bx1)}]
    set ry1 [expr {min($ry1, $by1)}]
    if {$rx0 < $rx1 && $ry0 < $ry1} {
      lappend clipped [list $rx0 $ry0 $rx1 $ry1]
      lappend xs $rx0 $rx1
    }
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set spans {}
    foreach rectangle $clipped {
      lassign $rectangle rx0 ry0 rx1 ry1
      if {$rx0 <= $xa && $rx1 >= $xb} {
        lappend spans [list $ry0 $ry1]
      }
    }
    set length 0
    set top $by0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sy0 sy1
      set sy0 [expr {max($sy0, $top)}]
      if {$sy1 > $sy0} {
        incr length [expr {$sy1 - $sy0}]
        set top $sy1
      }
    }
    incr area [expr {($xb - $xa) * $length}]
  }
  return $area
}

set used_layers {M1 M2 M3 M4 M5 M6 M7}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend used_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
set open_layers {}
foreach layer [lsort -unique $used_layers] {
  set closed {}
  if {[dict exists $obstructions $layer]} {
    set closed [dict get $obstructions $layer]
  }
  if {[dict exists $pin_shapes $layer]} {
    foreach entry [dict get $pin_shapes $layer] {
      lappend closed [grown [lindex $entry 1] [spacing $layer]]
    }
  }
  set share [expr {double([covered_area $core_box $closed]) / $core_area}]
  if {$share < 1.0} {
    lappend open_layers "$layer [format %.1f%% [expr {100 * (1 - $share)}]]"
  }
}
check "LEF obstructions" [expr {[llength $open_layers] == 0}] \
  "[dict size $obstructions] layers obstructed, core left open on [listed $open_layers] metal layers"

set blocked {}
dict for {layer entries} $pin_shapes {
  if {![dict exists $obstructions $layer]} {
    continue
  }
  foreach entry $entries {
    lassign $entry name box
    set reach [grown $box [spacing $layer]]
    foreach obstruction [dict get $obstructions $layer] {
      if {[overlap $reach $obstruction]} {
        lappend blocked "$name on $layer"
        break
      }
    }
  }
}
set blocked [lsort -unique $blocked]
check "LEF pin access" [expr {[llength $blocked] == 0}] "[listed $blocked] pins within spacing of an obstruction"

if {$failures} {
  puts "FAIL  hand-off LEF: $failures checks failed on $::env(HANDOFF_LEF)"
  exit 1
}
puts "PASS  hand-off LEF: $::env(HANDOFF_LEF) matches $::env(HANDOFF_ODB)"
