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

# The register slave's reset pin stands among the handshake outputs that it forces
# low, because that path has only 97.5 ps once the outside's 840 ps is taken off the
# one-period bound of the reset.
set_io_pin_constraint -group -order -pin_names {
  s_axil_awready s_axil_wready s_axil_bvalid axil_rst_n s_axil_arready s_axil_rvalid
}

# tri_ready has the least time of any output, so its pin sits at the top of the
# west edge, and the clock pin, where the port registers' early branches start,
# stands on the west half of the north edge.
place_pin -pin_name clk -layer M5 -location {64.8 122.85} -force_to_die_boundary
place_pin -pin_name tri_ready -layer M4 -location {0 118.0} -force_to_die_boundary
