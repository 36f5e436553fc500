# Mures-TLR sign-off limits for the 1.2 GHz speed grade, from the specification.
# The level is the same flat hard macro "tiler", in the same footprint and pins,
# closed at the LPDDR5X-9600 fabric clock. Times are in ns, loads in fF.
# Every port budget is the 1.067 GHz budget scaled with the period and rounded up
# to the next ps, so the block keeps its share of each cycle.

kind = "block"
kit = "asap7"

# Planned size is about 49,000 cells; this is the ceiling, twice the estimate.
cells = 98000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power scaled with the clock from 2.0 and 1.5 mW at 1.067 GHz.
[power]
macro_mw.fakeregfile_128x64 = 2.25
macro_mw.fakeram7_256x32 = 1.69

[timing]
max_delay_ns = 0.833

# Core clock, the LPDDR5X-9600 fabric clock.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# Register-slave clock, a synchronous divide-by-two of clk.
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz, both clock pins.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Functional port budgets count from the clock edge at the block's clock pin, so the
# block's own clock insertion is spent inside its share of each period.

# Triangle input from the geometry front end (0.610 ns at 1.067 GHz).
[[timing.port]]
name = ["tri_*"]
modes = ["func"]
input_ns = [0.0, 0.543]
output_ns = [0.0, 0.543]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4 write master to the L2 (0.420 ns at 1.067 GHz).
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.374]
output_ns = [0.0, 0.374]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite register slave and its interrupt, on axil_clk (0.840 ns at 533 MHz).
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.747]
output_ns = [0.0, 0.747]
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

# The outline of the 1.067 GHz grade: die 170.32 x 122.85 um.
[[goal]]
figure = "die_area_um2"
max = 20930
