# A buffer between an old lockup latch and the SI after it, then the re-stitch again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set planted ""
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set planted $inst
      set load $iterm
    }
  }
  if {$planted ne ""} {
    break
  }
}
if {$planted eq ""} {
  error "latch_buffer: no lockup latch drives an SI"
}

lassign [$planted getLocation] x y
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [sta::db_to_sta_pin $load] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name latch_buffer -net_name latch_buffer
puts "latch_buffer: latch_buffer between [$planted getName] and [[$load getInst] getName]/SI"
estimate_parasitics -placement

# The latches in this database are the flow's re-stitch's own, which hang on the
# dont-touch nets of the early branches and carry the names that new latches take.
# They are made to look like the first stitch's latches, which the re-stitch takes
# off in the flow: on touchable clock nets and under names of their own.
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    [[$inst findITerm CLK] getNet] setDoNotTouch 0
    set output [[$inst findITerm Q] getNet]
    $output rename "[$output getName]_first"
    $inst rename "[$inst getName]_first"
  }
}

source $::env(RESTITCH_SCRIPT)

write_def $::env(RESULTS_DIR)/restitched.def
write_verilog $::env(RESULTS_DIR)/restitched.v
