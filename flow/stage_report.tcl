# Timing of a saved stage: slack at both corners, worst paths, design rules and skew
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set spef [file rootname $::env(RESULTS_DIR)/$::env(STAGE_DB)].spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

set out $::env(REPORT_DIR)
file mkdir $out
report_worst_slack -max > $out/timing.txt
report_tns -max >> $out/timing.txt
report_worst_slack -min >> $out/timing.txt
report_tns -min >> $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $out/timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.txt
report_clock_skew -setup >> $out/timing.txt
