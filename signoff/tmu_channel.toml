include = ["signoff/tmu_channel.limits.toml", "signoff/tmu_channel.common.toml"]
design = "designs/tmu_channel.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmu_channel.sdc"]
vars = { SIGNOFF_MODE = "func", SIGNOFF_CLK_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/tmu_channel.sdc"]
vars = { SIGNOFF_MODE = "shift", SIGNOFF_CLK_NS = "7.5" }

[[mode]]
name = "mbist"
sdc = ["constraints/tmu_channel.sdc"]
vars = { SIGNOFF_MODE = "mbist", SIGNOFF_CLK_NS = "7.5" }

[timing]
max_delay_ns = 7.5
