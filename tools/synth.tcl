# gatesyn script for tiler at the slow corner
# Words: output folder, SDC file, then the RTL sources in design order.
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

# Libraries
# RVT comes first: it sets the units and gives the flops and tie cells. LVT and SLVT
# are offered for the late paths, and the Vt mix is brought back after closure.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
set_thread_count $::env(SYNTH_THREADS)

# Cells kept out of the netlist
# The weak x1p and xp cells crowd the pins and are slow at SS. DFFHQx4 and the
# low-active flops have no scan twin, and scan flops come in after the floorplan.
# Latches, fill, decap and taps never belong to the logic.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQx4_* DFFLQN*
    SDF* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    FILLER* DECAP* TAPCELL*
}

# Design
read_rtl -top tiler {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Modules stay apart for the count of cells by module. The lanes hold no registers,
# so they are kept by name, or they would vanish into the walker.
set_keep_hierarchy -all -across
set_keep_hierarchy bin_lane
set_tie_cells -per_port
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# Reports and netlist
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/tiler.v
