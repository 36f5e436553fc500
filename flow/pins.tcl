# Signal pins fixed where release 1.0 has them, so a top built on its LEF takes later releases

source $::env(PIN_MAP)

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] $bterm
  }
}

# Map and design hold the same ports
set unknown {}
set wrong_direction {}
set mapped {}
foreach row $pin_map {
  lassign $row name direction
  if {![dict exists $ports $name]} {
    lappend unknown $name
  } elseif {[[dict get $ports $name] getIoType] ne $direction} {
    lappend wrong_direction "$name ([[dict get $ports $name] getIoType], map $direction)"
  }
  dict set mapped $name 1
}
set unmapped {}
foreach name [dict keys $ports] {
  if {![dict exists $mapped $name]} {
    lappend unmapped $name
  }
}
if {[llength $unknown] || [llength $unmapped] || [llength $wrong_direction] || [dict size $mapped] != [llength $pin_map]} {
  error "pins: $::env(PIN_MAP) does not fit the design: [llength $pin_map] rows for\
    [dict size $mapped] names, [llength $unknown] naming no port ([join [lrange $unknown 0 9] {, }]),\
    [llength $unmapped] ports without a row ([join [lrange $unmapped 0 9] {, }]),\
    [llength $wrong_direction] of another direction ([join [lrange $wrong_direction 0 4] {, }])"
}

# Each pin at its centre and size, then read back to the database unit
# place_pin fixes the pin, so the flow's pin placer, which runs next, finds no pin
# left to place and leaves these alone.
set moved {}
foreach row $pin_map {
  lassign $row name direction layer x_low y_low x_high y_high
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] \
    -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]

  set wanted [list $layer]
  foreach value [list $x_low $y_low $x_high $y_high] {
    lappend wanted [ord::microns_to_dbu $value]
  }
  set found {}
  set bterm [dict get $ports $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[$bpin getPlacementStatus] ne "FIRM"} {
      lappend found [$bpin getPlacementStatus]
    }
  }
  if {$found ne [list $wanted]} {
    lappend moved "$name at $found, map $wanted"
  }
}
if {[llength $moved]} {
  error "pins: [llength $moved] pins differ from $::env(PIN_MAP) after placing: [join [lrange $moved 0 4] {, }]"
}
puts "pins: [llength $pin_map] signal pins fixed from $::env(PIN_MAP)"
