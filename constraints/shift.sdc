# Scan shift mode of tiler (times in ps, loads in fF)

# Clocks
# The tester drives both clock pins at 100 MHz in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins held in shift mode
# scan_en is high, so every scan flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high, so the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

# Register slave and interrupt
set slave_inputs [get_ports s_axil_* -filter "direction == input"]
set slave_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_input_delay {*}$register_clock -max 4000 $slave_inputs
set_input_delay {*}$register_clock -min 0 $slave_inputs
set_output_delay {*}$register_clock -max 4000 $slave_outputs
set_output_delay {*}$register_clock -min 0 $slave_outputs

# Resets
# Both resets are held asserted while the chains shift. With scan_mode high they
# reach the handshake gates straight, so every handshake output stays low during
# shift, and the early-clocked tri_ready cannot change ahead of the mean arrival.
set_case_analysis 0 [get_ports {rst_n axil_rst_n}]

# All other ports and the chains
set core_inputs [get_ports * -filter "direction == input"]
set core_inputs [delete_from_list $core_inputs [get_ports {clk axil_clk s_axil_* rst_n axil_rst_n}]]
set core_outputs [get_ports * -filter "direction == output"]
set core_outputs [delete_from_list $core_outputs [get_ports {s_axil_* irq}]]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
