# Placed design: DEF, netlist and timing
# Setup is worst at the slow corner and hold at the fast one, so the worst slacks
# over both corners are those of the slow and fast corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(PLACE_DIR)
write_def $out/tiler.def
write_verilog -remove_cells {TAPCELL*} $out/tiler.v

report_worst_slack -max > $out/timing.txt
report_tns -max >> $out/timing.txt
report_worst_slack -min >> $out/timing.txt
report_tns -min >> $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $out/timing.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.txt
