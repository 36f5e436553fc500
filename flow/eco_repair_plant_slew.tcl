# Plant for the repair round's self-test, sourced by a copy of flow/eco_repair.tcl
# just ahead of its slew and capacitance check. It swaps the buffer that drives the
# signal net with the most loads to the weakest buffer of the kit, so that the
# driver's own output, not its loads, breaks the slew limit, as a bad flavour swap
# would. The check must then stop the round.
set planted_inst ""
set planted_loads 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $planted_loads} {
      set planted_inst $inst
      set planted_loads $loads
    }
  }
}
if {$planted_inst eq ""} {
  error "plant: no buffer drives a signal net"
}
set planted_from [[$planted_inst getMaster] getName]
$planted_inst setDoNotTouch 0
if {![$planted_inst swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]]} {
  error "plant: the swap of [$planted_inst getName] failed"
}
puts "plant: [$planted_inst getName] ($planted_loads loads) swapped from $planted_from to HB1xp67_ASAP7_75t_R"
