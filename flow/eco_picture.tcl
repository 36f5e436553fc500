# Picture of an ECO's cells and nets in their corner of the layout, from a DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Highlights only last while the GUI runs, so the drawing steps run inside it
set drawing {
  set block [ord::get_db_block]
  set patterns [split $::env(ECO_CELLS)]

  # New cells, their nets, and the box around them
  set x_low 1e30
  set y_low 1e30
  set x_high -1e30
  set y_high -1e30
  set cells 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    gui::highlight_inst $name 0
    incr cells
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] 1
      }
    }
  }
  if {$cells == 0} {
    error "eco picture: no cell matches $patterns"
  }
  foreach name [dict keys $nets] {
    gui::highlight_net $name 1
  }
  puts "eco picture: $cells cells, [dict size $nets] nets"

  # Only the highlighted cells and nets, and the SRAMs, without other routing,
  # cells, fill or power
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  set margin 12.0
  set area [list [expr {[ord::dbu_to_microns $x_low] - $margin}] [expr {[ord::dbu_to_microns $y_low] - $margin}] \
    [expr {[ord::dbu_to_microns $x_high] + $margin}] [expr {[ord::dbu_to_microns $y_high] + $margin}]]
  puts "eco picture: area $area um"
  save_image -width 720 -area $area $::env(IMAGE_FILE)
}
gui::show $drawing false
