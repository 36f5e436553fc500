# Functional mode of tiler_1200, the 1.2 GHz grade (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name axil_clk -period 1666 [get_ports axil_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# axil_clk is clk divided by two outside the block, with every rising edge on a rising
# edge of clk, so paths between the two are timed over one core period. The pins'
# alignment is covered by the same figures between the clocks.
set_clock_uncertainty -setup 28 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 28 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 8 -from [get_clocks axil_clk] -to [get_clocks clk]

# Test pins held in functional mode
# scan_en is low, so every scan flop loads D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low, so both resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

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

# Port budgets
# The GPU delivers each clock to our pin unbalanced, so the functional port delays
# count from the edge at the clock pin and our own insertion is spent inside the
# block's share of the period. Only the scan ports count from the mean arrival.
source /opt/signoff/sdc.tcl
set core_clock [list -clock clk]
set register_clock [list -clock axil_clk]
set scan_clock [at_mean_arrival clk]

# Triangle input
set triangle_inputs [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$core_clock -max 543 $triangle_inputs
set_input_delay {*}$core_clock -min 0 $triangle_inputs
set_output_delay {*}$core_clock -max 543 [get_ports tri_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tri_ready]

# Write master
set master_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set master_outputs [get_ports {m_axi_aw* m_axi_w* m_axi_bready} -filter "direction == output"]
set_input_delay {*}$core_clock -max 374 $master_inputs
set_input_delay {*}$core_clock -min 0 $master_inputs
set_output_delay {*}$core_clock -max 374 $master_outputs
set_output_delay {*}$core_clock -min 0 $master_outputs

# Register slave and interrupt
set slave_inputs [get_ports s_axil_* -filter "direction == input"]
set slave_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_input_delay {*}$register_clock -max 747 $slave_inputs
set_input_delay {*}$register_clock -min 0 $slave_inputs
set_output_delay {*}$register_clock -max 747 $slave_outputs
set_output_delay {*}$register_clock -min 0 $slave_outputs

# Resets
# Both resets assert asynchronously and are released through two-flop synchronizers, so
# they get no clock. Their assertion must still reach the synchronizers and the handshake
# gating within one core period, and hold is meaningless for an asynchronous pin.
set reset_inputs [get_ports {rst_n axil_rst_n}]
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
# With scan_mode at 0 a reset reaches the handshake gates only through the clear of
# its gate flop, which the timer does not follow, so the bound ends at the flops that
# clear and the gates are timed from the clock of the second stage and the gate flop.

# Reset release at the core's handshake gates
# The second synchronizer stage rises at an edge at which every core handshake flop
# still loads its reset value of 0, so each gate stays low for that cycle whatever
# the release's arrival, and the release has two periods to reach the pins. The gate
# flop rises at that edge or the one before, and reaches the gates only through the
# AND with the second stage. The testbench checks at the pins, which show these
# flops once the gates are open, that they are low in that cycle.
set release_start [get_cells {u_core_reset.stage2* u_core_reset.gate_stage*}]
set release_gates [get_pins {u_tri_ready_gate.u_cell/B u_m_axi_awvalid_gate.u_cell/B u_m_axi_wvalid_gate.u_cell/B u_m_axi_bready_gate.u_cell/B}]
set_multicycle_path 2 -setup -from $release_start -through $release_gates
set_multicycle_path 1 -hold -from $release_start -through $release_gates

# Scan chain ends
# They carry no functional data, but keep the share of the period that shift mode gives them.
set_input_delay {*}$scan_clock -max 333 [get_ports scan_in[*]]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_clock -max 333 [get_ports scan_out[*]]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out[*]]
