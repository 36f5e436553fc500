include = ["signoff/tiler.limits.toml", "signoff/tiler_block.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/tiler.v"
def = "build/flow/final/tiler.def"
gds = "build/flow/final/tiler.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan chain ends carry no functional data. In functional mode they keep the
# share of the period (40%) that shift mode gives them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The 1.067 GHz grade's own targets
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
