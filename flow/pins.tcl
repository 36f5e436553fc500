# Pin sides, from the data flow: triangles enter on the west, the write master
# leaves on the east, and the register slave, interrupt, clocks, resets and scan
# pins sit on the north edge. The pin placer orders them along each edge.

set west {}
set east {}
set north {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match tri_* $name]} {
    lappend west $name
  } elseif {[string match m_axi_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}

set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region top:* -pin_names $north
