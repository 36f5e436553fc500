# M5 kept off the pin edges of the state RAMs

# The register file has a signal pin on every third M4 track of its edge, and its
# M4 supply bars end 0.024 um inside the pins. A via from a pin up to M5 puts its
# M4 enclosure within spacing of those bars, and with no free track beside the pin
# the router cannot step aside. M5 is therefore blocked over a strip from the pin
# centres 0.108 um into the macro, so every pin is left on M4 towards the logic.

set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set depth [ord::microns_to_dbu 0.108]

set guards 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }

  # Pin column of this instance, from its placed signal pins
  set pin_left 1e12
  set pin_right -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set pin_left [expr {min($pin_left, [$box xMin])}]
    set pin_right [expr {max($pin_right, [$box xMax])}]
  }
  set macro [$inst getBBox]
  set pin_centre [expr {($pin_left + $pin_right) / 2}]
  if {$pin_centre < ([$macro xMin] + [$macro xMax]) / 2} {
    set x_low $pin_centre
    set x_high [expr {$pin_centre + $depth}]
  } else {
    set x_low [expr {$pin_centre - $depth}]
    set x_high $pin_centre
  }

  odb::dbObstruction_create $block $m5 $x_low [$macro yMin] $x_high [$macro yMax]
  incr guards
}

if {$guards != 4} {
  error "pin_guards: expected four fakeregfile_128x64, found $guards"
}
puts "pin_guards: M5 blocked over the pin edges of $guards state RAMs"
