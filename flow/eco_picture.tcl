# Picture of the spares that a metal-only fix uses and their nets, over the die
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Highlights only last while the GUI runs, so the drawing steps run inside it
set drawing {
  set block [ord::get_db_block]
  set used {}
  set list_file [open $::env(ECO_USED)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend used $line
    }
  }
  close $list_file

  # Used spares, the nets on their pins but the clocks, and the SRAMs
  set nets [dict create]
  foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco picture: no cell $name"
    }
    gui::highlight_inst $name 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    gui::highlight_net $name 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 7
    }
  }
  puts "eco picture: [llength $used] used spares, [dict size $nets] nets"

  set die [$block getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set top [ord::dbu_to_microns [$die yMax]]
  set x [expr {$left + 2}]
  foreach {text colour} {SRAMs #7080ff {used spares} #00ff00 {their nets} #ffff00} {
    gui::add_label $x [expr {$bottom - 6}] $text "left center" $colour 14
    set x [expr {$x + 9 + 2.2 * [string length $text]}]
  }

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  save_image -width 800 -area [list [expr {$left - 3}] [expr {$bottom - 12}] [expr {$right + 3}] [expr {$top + 3}]] \
    $::env(IMAGE_FILE)
}
gui::show $drawing false
