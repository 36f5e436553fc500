# Slacks of a metal-only fix's new terms on its routed views, with the flow's extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
proc eco_move {instance pin net} {}
source $::env(ECO_PLAN)

proc slack_ps {pin kind} {
  set value [get_property [get_pins $pin] slack_$kind]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return "none"
  }
  format %.1f $value
}
foreach pin $eco_watch {
  puts [format "eco: %-20s %-48s setup %8s ps, hold %8s ps" "routed extracted" $pin [slack_ps $pin max] [slack_ps $pin min]]
}
