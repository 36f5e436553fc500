# Port registers next to their pins
# The placer puts some port registers beside the logic that feeds them, up to
# 100 um from their pins. A port register near or beyond its interface's
# distance from its pins moves next to them here, with the cells between it and
# the pins, and detailed placement then legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {2.0 * $dbu}]

proc pin_centre {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![regexp {^(.*)/(D|CLK)$} $name -> inst] || [string match u_*_reset.* $inst]} {
    return ""
  }
  return $inst
}

# Port registers by query
# An output's registers start its paths within the cycle, and an input's end
# them. The reset synchronizers reach the handshake pins only through the reset
# gates, over two cycles. An input whose paths end in more than eight flops is an
# enable of whole channels (the write master's readies) and has no register of
# its own.
set kinds [dict create]
set limits [dict create]
set pins [dict create]
set sources [dict create]
foreach {patterns distance} [split [string trim $::env(PORT_REGISTER_DISTANCES)]] {
  foreach port [get_ports [split $patterns ,]] {
    set kind [get_property $port direction]
    if {$kind eq "output"} {
      set ends [get_fanin -to $port -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $port -endpoints_only -flat]
    }
    set flops [lsort -unique [lsearch -all -inline -not [lmap pin $ends {flop_of $pin}] {}]]
    if {$kind eq "input" && [llength $flops] > 8} {
      continue
    }
    foreach flop $flops {
      # A register that drives an output is held to that pin alone
      if {$kind eq "input"} {
        dict lappend sources $flop $port
      }
      if {[dict exists $kinds $flop] && [dict get $kinds $flop] ne $kind} {
        if {$kind eq "input"} {
          continue
        }
        dict unset pins $flop
      }
      dict set kinds $flop $kind
      dict set limits $flop $distance
      dict lappend pins $flop $port
    }
  }
}

# Gates and buffers on a register's paths to or from ports, without the port
# buffers
proc path_cells {flop role ports} {
  set cell [sta::db_inst_to_sta [[ord::get_db_block] findInst $flop]]
  set found {}
  foreach port $ports {
    if {$role eq "output"} {
      set ahead [get_fanin -to $port -flat -only_cells]
      set behind [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -only_cells]
    } else {
      set ahead [get_fanout -from $port -flat -only_cells]
      set behind [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -flat -only_cells]
    }
    set names [lmap item $behind {string map {\\ {}} [get_full_name $item]}]
    set buffers [lmap item [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]]] {get_full_name $item}]
    foreach item $ahead {
      set name [string map {\\ {}} [get_full_name $item]]
      if {$name ne "" && $name in $names && [get_full_name $item] ni $buffers
          && ![get_property [get_lib_cells -of_objects $item] is_sequential]} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

set moved 0
set worst 0.0
dict for {flop ports} $pins {
  set inst [$block findInst $flop]
  lassign [cell_centre $inst] x y
  set far 0.0
  set sum_x 0
  set sum_y 0
  foreach port $ports {
    lassign [pin_centre $port] pin_x pin_y
    set far [expr {max($far, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set worst [expr {max($worst, $far)}]

  # Beyond nine tenths of the distance, since legalization still moves cells by
  # a few um
  if {$far <= 0.9 * [dict get $limits $flop]} {
    continue
  }

  # Just inside the core, opposite the pins' centre
  set target_x [expr {min(max($sum_x / [llength $ports], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set target_y [expr {min(max($sum_y / [llength $ports], [$core yMin] + $inset), [$core yMax] - $inset)}]
  set path [path_cells $flop [dict get $kinds $flop] $ports]
  set cells $path

  # An output register that also ends paths from inputs (tri_ready from
  # tri_valid) goes from its pin towards those inputs' pins, to eight tenths of
  # its distance, and takes that logic with it halfway on to them. The paths in
  # then run along the edge rather than out to where the logic stood.
  set others {}
  if {[dict get $kinds $flop] eq "output" && [dict exists $sources $flop]} {
    set others [dict get $sources $flop]
  }
  set moves {}
  if {[llength $others]} {
    set source_x 0
    set source_y 0
    foreach port $others {
      lassign [pin_centre $port] pin_x pin_y
      set source_x [expr {$source_x + min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
      set source_y [expr {$source_y + min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    }
    set source_x [expr {$source_x / [llength $others]}]
    set source_y [expr {$source_y / [llength $others]}]
    set span [expr {abs($source_x - $target_x) + abs($source_y - $target_y)}]
    set fraction [expr {$span > 0 ? min(1.0, 0.8 * [dict get $limits $flop] * $dbu / $span) : 0.0}]
    set target_x [expr {$target_x + ($source_x - $target_x) * $fraction}]
    set target_y [expr {$target_y + ($source_y - $target_y) * $fraction}]
    foreach name [path_cells $flop input $others] {
      lappend moves [list $name [expr {($target_x + $source_x) / 2}] [expr {($target_y + $source_y) / 2}]]
      lappend cells $name
    }
  }
  set moves [concat [lmap name [concat [list $flop] $path] {list $name $target_x $target_y}] $moves]

  # The port's own buffers go to the pin. Global placement can pull a register
  # with its logic far from the pin, and its buffer with it, and the buffer would
  # then stay there with the wire to the pin behind it.
  foreach port $ports {
    lassign [pin_centre $port] pin_x pin_y
    set pin_x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set pin_y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach item [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]]] {
      set name [string map {\\ {}} [get_full_name $item]]
      if {$name eq "" || $name eq $flop || [get_property [get_lib_cells -of_objects $item] is_sequential]} {
        continue
      }
      lappend moves [list $name $pin_x $pin_y]
      lappend cells $name
    }
  }
  foreach move $moves {
    lassign $move name x y
    set cell [$block findInst $name]
    set box [$cell getBBox]
    $cell setLocation [expr {int($x - ([$box xMax] - [$box xMin]) / 2)}] \
      [expr {int($y - ([$box yMax] - [$box yMin]) / 2)}]
    $cell setPlacementStatus PLACED
  }
  set cells [lsort -unique $cells]
  puts [format "port_placement: %s %.1f um from %s, moved with %d cells" $flop $far \
    [join [lmap port $ports {get_full_name $port}] ,] [llength $cells]]
  incr moved
}
puts [format "port_placement: %d port registers, %d moved, farthest was %.1f um from its pins" \
  [dict size $pins] $moved $worst]

# The moved cells left long wires to their other loads, which repair buffers
# now rather than after the clock tree, where the east branch is set on them.
if {$moved} {
  estimate_parasitics -placement
  repair_design_helper
}
