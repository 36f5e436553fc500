# Picture of the SRAMs, the port registers and the clock branches, from a DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_def $::env(DEF_FILE)

# Highlights only last while the GUI runs, so the drawing steps run inside it, and
# it closes again when they end.
set drawing {
  set block [ord::get_db_block]

  # SRAMs, and the buffers of the early branch
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 7
    } elseif {[string match port_clock_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 4
    }
  }

  # Port registers by interface
  set interfaces {
    tri_ {tri_*} 0
    m_axi_ {m_axi_*} 2
    s_axil_ {s_axil_* irq} 3
  }
  foreach {interface patterns group} $interfaces {
    set cells {}
    foreach pin [get_fanout -from [get_ports $patterns -filter "direction == input"] -endpoints_only -flat] {
      lappend cells [get_cells -of_objects $pin]
    }
    foreach pin [get_fanin -to [get_ports $patterns -filter "direction == output"] -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    set names [lsort -unique [lmap cell $cells {[sta::sta_to_db_inst $cell] getName}]]
    foreach name $names {
      gui::highlight_inst $name $group
    }
    puts "$interface port registers: [llength $names]"
  }

  # Clock nets: the tree down to its last buffers, and every net of the early branch
  # The leaf nets to the registers are left out, because at this size they cover the
  # whole core.
  proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }
  set tree_nets 0
  set branch_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[string match port_clock_* [$net getName]]} {
      gui::highlight_net [$net getName] 4
      incr branch_nets
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [drives_clock [$iterm getInst]]} {
        gui::highlight_net [$net getName] 1
        incr tree_nets
        break
      }
    }
  }
  puts "clock nets: $tree_nets of the tree above its leaves, $branch_nets of the early branch"

  # Key in a strip below the die
  set die [$block getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set top [ord::dbu_to_microns [$die yMax]]
  set key {
    SRAMs #7080ff
    tri_ #00ff00
    m_axi_ #00ffff
    {s_axil_, irq} #ff00ff
    {clock tree} #ffff00
  }
  if {$branch_nets} {
    lappend key {early branch} #ff0000
  }
  set x [expr {$left + 2}]
  foreach {text colour} $key {
    gui::add_label $x [expr {$bottom - 6}] $text "left center" $colour 14
    set x [expr {$x + 9 + 2.2 * [string length $text]}]
  }

  # Only the highlighted cells, without routing, fill or power
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  set width 800
  if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
  }
  save_image -width $width -area [list [expr {$left - 3}] [expr {$bottom - 12}] [expr {$right + 3}] [expr {$top + 3}]] \
    $::env(IMAGE_FILE)
}
gui::show $drawing false
