# Mures-TLR sign-off limits, from the specification.
# The level is the flat hard macro "tiler". Times are in ns, loads in fF.

kind = "block"
kit = "asap7"

# Planned size is about 49,000 cells; this is the ceiling, twice the estimate.
cells = 98000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.5

[timing]
max_delay_ns = 0.9375

# Core clock, the LPDDR5X-8533 fabric clock.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

# Register-slave clock, a synchronous divide-by-two of clk.
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz, both clock pins.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Functional port budgets count from the clock edge at the block's clock pin, so the
# block's own clock insertion is spent inside its share of each period.

# Triangle input from the geometry front end.
[[timing.port]]
name = ["tri_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4 write master to the L2.
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite register slave and its interrupt, on axil_clk.
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Drivers and loads of the remaining ports (clocks, resets, test pins).
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload throughput, triangles per 1000 cycles, with LANES = 4.
[[goal]]
figure = "bench_tri_per_kcycle"
min = 900

# Outline at RTL freeze: 53% starting utilization in a 1.4:1 rectangle,
# die 170.32 x 122.85 um.
[[goal]]
figure = "die_area_um2"
max = 20930
