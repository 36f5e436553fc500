include = ["signoff/tiler_1200.limits.toml", "signoff/tiler_block.toml"]
design = "design_1200.json"

[files]
synth = "build/tiler_1200/flow/synth/tiler.v"
def = "build/tiler_1200/flow/final/tiler.def"
gds = "build/tiler_1200/flow/final/tiler.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan chain ends carry no functional data. In functional mode they keep the
# share of the period (40%) that shift mode gives them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The 1.2 GHz grade's own targets
[[goal]]
figure = "power_mw"
max = 60.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
