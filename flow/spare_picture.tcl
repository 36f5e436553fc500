# Picture of the spare clusters over the placed logic, from a DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Highlights only last while the GUI runs, so the drawing steps run inside it
set drawing {
  set block [ord::get_db_block]
  set spares 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst $name 7
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst $name 0
      incr spares
    }
  }
  puts "spare_picture: $spares spare and tie cells"

  set die [$block getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set top [ord::dbu_to_microns [$die yMax]]
  set x [expr {$left + 2}]
  foreach {text colour} {SRAMs #7080ff {spare clusters} #00ff00 {logic cells} #808080} {
    gui::add_label $x [expr {$bottom - 6}] $text "left center" $colour 14
    set x [expr {$x + 9 + 2.2 * [string length $text]}]
  }

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  save_image -width 800 -area [list [expr {$left - 3}] [expr {$bottom - 12}] [expr {$right + 3}] [expr {$top + 3}]] \
    $::env(IMAGE_FILE)
}
gui::show $drawing false
