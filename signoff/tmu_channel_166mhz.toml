include = ["signoff/tmu_channel_166mhz.limits.toml", "signoff/tmu_channel.common.toml"]
design = "designs/tmu_channel_166mhz.json"

# The 166 MHz grade judges the same layout and netlist as tmu_channel, with
# clk at 6.0 ns in func and mbist.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmu_channel.sdc"]
vars = { SIGNOFF_MODE = "func", SIGNOFF_CLK_NS = "6.0" }

[[mode]]
name = "shift"
sdc = ["constraints/tmu_channel.sdc"]
vars = { SIGNOFF_MODE = "shift", SIGNOFF_CLK_NS = "6.0" }

[[mode]]
name = "mbist"
sdc = ["constraints/tmu_channel.sdc"]
vars = { SIGNOFF_MODE = "mbist", SIGNOFF_CLK_NS = "6.0" }

[timing]
max_delay_ns = 6.0
