# A weak SLVT buffer on SRAM pins, planted for the Vt recovery self-test
source $::env(SCRIPTS_DIR)/load.tcl
load_design vt_input.odb vt_input.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/vt_input.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set limit [sta::max_slew_check_limit]
set weak [$db findMaster BUFx2_ASAP7_75t_SL]
set weak_rvt [$db findMaster BUFx2_ASAP7_75t_R]
set misses_before [sta::max_slew_violation_count]

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A buffer that drives SRAM pins alone, where BUFx2 keeps its own output within the
# limit at SLVT and passes it at RVT, while the SRAM pins stay within it
set planted ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads {}
  set sram_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::db_to_sta_pin $iterm]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set sram_only 0
      }
      set sram [[$iterm getInst] getName]
    }
  }
  if {!$sram_only || [llength $loads] < 4} {
    continue
  }
  set output [sta::db_to_sta_pin [$inst findITerm Y]]
  $inst swapMaster $weak_rvt
  set rvt_output [get_property $output slew_max]
  set rvt_loads [worst_slew $loads]
  $inst swapMaster $weak
  set slvt_output [get_property $output slew_max]
  if {$rvt_output > $limit && $rvt_loads < $limit && $slvt_output < $limit - 20
      && [sta::max_slew_violation_count] == $misses_before} {
    set planted $inst
    break
  }
  $inst swapMaster $master
}
if {$planted eq ""} {
  error "vt_weak_driver: no buffer on SRAM pins fits the case"
}

puts [format "vt_weak_driver: %s (%s) is now BUFx2_ASAP7_75t_SL on %d SRAM pins of %s" [$planted getName] \
  [$master getName] [llength $loads] $sram]
puts [format "vt_weak_driver: output %.1f ps at SLVT, %.1f ps at RVT, SRAM pins %.1f ps at RVT, limit %.1f ps" \
  $slvt_output $rvt_output $rvt_loads $limit]
write_db $::env(RESULTS_DIR)/planted.odb
set file [open $::env(RESULTS_DIR)/planted.txt w]
puts $file [$planted getName]
close $file
