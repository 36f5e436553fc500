# Register-slave reset gating next to its pins
# axil_rst_n reaches the five s_axil_ handshake outputs through the synchronizer's
# clear or its scan bypass and one AND gate each, within 97.5 ps. The synchronizer,
# its bypass gate, the AND gates and the port buffers are moved under the pin group
# and given the fastest Vt, and the bypass gate drives only the AND gates, with one
# new buffer taking the synchronous resets of the register slave.

set block [ord::get_db_block]
set handshake_outputs {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Buffers that repair has put behind a net, without the port buffers
proc repair_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      lappend found $inst
      lappend found {*}[repair_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc fastest {inst} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $name _ASAP7_75t_SL fast_name
  set master [[ord::get_db] findMaster $fast_name]
  if {$master ne "NULL" && $fast_name ne $name} {
    $inst swapMaster $master
  }
}

# Cells of the path, from the pins inwards
set reset_net [[$block findBTerm axil_rst_n] getNet]
set input_buffer "NULL"
foreach iterm [$reset_net getITerms] {
  set input_buffer [$iterm getInst]
}
if {$input_buffer eq "NULL"} {
  error "reset_gates: axil_rst_n drives no cell"
}
set removed [repair_buffers [[$input_buffer findITerm Y] getNet]]
if {[llength $removed]} {
  remove_buffers [lmap inst $removed { sta::db_to_sta_inst $inst }]
}
set buffered_reset [[$input_buffer findITerm Y] getNet]

set bypass "NULL"
set synchronizer {}
foreach iterm [$buffered_reset getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(AO|OA)222} [[$inst getMaster] getName]]} {
    set bypass $inst
  } elseif {[[$iterm getMTerm] getName] eq "RESETN"} {
    lappend synchronizer $inst
  }
}
if {$bypass eq "NULL" || [llength $synchronizer] != 2} {
  error "reset_gates: expected the scan bypass and two synchronizer flops on axil_rst_n"
}
set stage2_inverter "NULL"
foreach inst $synchronizer {
  if {[string match *stage2* [$inst getName]]} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set stage2_inverter [$iterm getInst]
      }
    }
  }
}
if {$stage2_inverter eq "NULL"} {
  error "reset_gates: no inverter behind the second synchronizer flop"
}

set gates {}
set output_buffers {}
foreach port $handshake_outputs {
  set inst [driver_of [[$block findBTerm $port] getNet]]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend output_buffers $inst
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {![string match AND2* [[$inst getMaster] getName]]} {
    error "reset_gates: $port is driven by [$inst getName], not by an AND gate"
  }
  lappend gates $inst
}

# The bypass gate keeps only the AND gates, and a buffer takes every other load
set removed [repair_buffers [[$bypass findITerm Y] getNet]]
if {[llength $removed]} {
  remove_buffers [lmap inst $removed { sta::db_to_sta_inst $inst }]
}
set gated_reset [[$bypass findITerm Y] getNet]
set other_loads {}
foreach pin [get_pins -of_objects [sta::find_net [$gated_reset getName]]] {
  if {[get_property $pin direction] eq "input" && [sta::sta_to_db_inst [$pin instance]] ni $gates} {
    lappend other_loads $pin
  }
}
if {[llength $other_loads]} {
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $other_loads \
    -buffer_name axil_reset_fanout -net_name axil_reset_fanout
}

# Each AND gate keeps only its port buffer, and a buffer takes the slave's own reads
# of the handshake
foreach gate $gates output_buffer $output_buffers {
  set handshake [[$gate findITerm Y] getNet]
  set inner_loads {}
  foreach pin [get_pins -of_objects [sta::find_net [$handshake getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::sta_to_db_inst [$pin instance]] ne $output_buffer} {
      lappend inner_loads $pin
    }
  }
  if {[llength $inner_loads]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $inner_loads \
      -buffer_name [$gate getName]_inner -net_name [$gate getName]_inner
  }
  set_dont_touch [sta::find_net [$handshake getName]]
}

# Places under the pin group, one row down from the edge
set sum 0
set count 0
foreach port [concat $handshake_outputs axil_rst_n] {
  foreach bpin [[$block findBTerm $port] getBPins] {
    set box [$bpin getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr count
  }
}
set centre_x [expr {$sum / $count}]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set step [ord::microns_to_dbu 1.0]
set cells [concat [list $input_buffer $bypass $stage2_inverter] $synchronizer $gates $output_buffers]
set column 0
foreach inst $cells {
  set x [expr {$centre_x + ($column - [llength $cells] / 2) * $step}]
  $inst setLocation $x [expr {[$core yMax] - 2 * $row_height}]
  $inst setPlacementStatus PLACED
  fastest $inst
  incr column
}
$input_buffer swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
foreach inst $output_buffers {
  $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
}

# Repair may still size these cells, but never buffers the short nets between them.
foreach net [list $buffered_reset $gated_reset [[$stage2_inverter findITerm Y] getNet]] {
  set_dont_touch [sta::find_net [$net getName]]
}
puts "reset_gates: [llength $cells] cells placed under the register-slave pins, [llength $other_loads] reset loads moved behind a buffer"
