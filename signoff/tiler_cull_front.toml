# Release 1.6: front-face culling as a metal-only ECO on release 1.5's routed
# database of the 1.067 GHz grade, wired from its spare cells
include = ["signoff/tiler.limits.toml", "signoff/tiler_block.toml"]
design = "build/eco/cull_front/src/design.json"

[files]
synth = "build/eco/cull_front/synth/tiler.v"
def = "build/eco/cull_front/final/tiler.def"
gds = "build/eco/cull_front/final/tiler.gds"

[frozen]
start = "build/flow/final/tiler.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: the spares are wired on V1 to M5, the nets whose pins change are routed again, and every cell, filler and layer above M6 stays as release 1.5 built it; the two listed spare flops become CTRL.CULL_FRONT and its pass copy, so their clock pins join the leaves of the register gate and the configuration gate, and the clock tree gains those two sinks"
except = ["spare_c50_flop_0", "spare_c47_flop_1"]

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
