# Sign-off settings that both speed grades share: the SRAMs, scan, the tied and
# unread ports, the reset crossings and the early-clocked port registers

# axil_clk is clk divided by two outside the block, with rising edges on rising
# edges of clk, so paths between them are timed as synchronous.
related_clocks = [["axil_clk", "clk"]]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement, so the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "constant_output"
names = ["m_axi_awburst", "m_axi_awsize", "s_axil_bresp", "s_axil_rresp"]
reason = "every write burst is INCR of 16-byte beats, and the register slave answers every access with OKAY, so these outputs are tied"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "tri_data[126]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and bit 126 of a triangle word is reserved"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset asserts asynchronously and is released through a two-flop synchronizer, whose second stage has no asynchronous clear, so the logic behind it sees the assertion at one clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset.gate_stage"]
reason = "the core reset's gate flop clears with the pin and closes the handshake gates at once, and its release reaches the gates only through an AND with the synchronizer's second stage, so the gates open at the edge where the logic lets go; a one-flop chain, which the reset scheme does not take"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset.stage1"]
reason = "the register-slave reset asserts asynchronously and is released through a two-flop synchronizer, whose second stage has no asynchronous clear, so the logic behind it sees the assertion at one clock edge"

[[crossing]]
scheme = "other"
from = ["axil_rst_n"]
to = ["u_axil_reset.gate_stage"]
reason = "the register-slave reset's gate flop clears with the pin and closes the handshake gates at once, and its release reaches the gates only through an AND with the synchronizer's second stage, so the gates open at the edge where the logic lets go; a one-flop chain, which the reset scheme does not take"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the early branches of clk into the register tree, open while its launching flop's clock is low so that the first flop on the later tree takes the bit half a period later"

# Port registers on early branches of clk, taken from the clock pin ahead of the
# register tree, so that their insertion fits the port budgets counted from the pin
[[timing.offset]]
name = ["u_binning.u_skid.tri_ready*"]
reason = "tri_ready leaves its flop and reaches the pin within the triangle bus's share of the period after the edge at clk (299.5 ps at 1.067 GHz, 262 ps at 1.2 GHz), insertion included, which the register tree's insertion of about 250 ps at SS and the flop and port buffer after it exceed"

[[timing.offset]]
name = ["u_binning.u_skid.capture_data*", "u_binning.u_skid.capture_marker*"]
reason = "the triangle inputs have a minimum delay of 0 ps, so each needs the insertion of its capture flop in hold delay; with the register tree's insertion that delay no longer fits the input's setup at SS, while from an early branch, here through the skid's capture gate, the rest of the hold delay goes inside, where setup has most of a period"

[[timing.offset]]
name = ["u_binning.u_skid.capture_valid*", "u_binning.u_skid.marker_hold*"]
reason = "tri_valid's capture flop and the marker flop take the early branch straight, without the capture gate, for the same hold delay as the data's capture flops"

[[timing.offset]]
name = ["u_list_builder.u_writer.m_axi_*"]
reason = "the write master's output registers reach their pins within their share of the period after the edge at clk (489.5 ps at 1.067 GHz, 431 ps at 1.2 GHz), insertion included, so their branch is set between that budget and the paths into them from the register tree"
