# The spliced fix as the stage's database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/metal_spliced.def
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_metal_eco_antennas.log]
puts "eco finish: $antennas antenna violations"
if {$antennas > 0} {
  error "eco finish: $antennas antenna violations, see $::env(REPORTS_DIR)"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
