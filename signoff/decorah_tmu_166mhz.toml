include = ["signoff/decorah_tmu_166mhz.limits.toml", "signoff/decorah_tmu.common.toml"]
design = "designs/decorah_tmu_166mhz.json"

# The 166 MHz grade judges the same layout and netlist as decorah_tmu, with
# clk at 6.0 ns in func and mbist.
# The top's DRC and LVS read the merged GDS with the four partitions in it,
# 6.1 mm2 in all, so every tool gets three times its time-out.
patience = 3

# The partition's views as its views stage writes them; an early run may
# point this at views of a placed partition.
[vars]
channel_views = "build/tmu_channel/views"
# The partition's whole run at the same grade, whose verdict and workload
# power the top takes for each partition.
channel_report = "build/signoff/tmu_channel_166mhz_full/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/decorah_tmu.sdc"]
vars = { SIGNOFF_MODE = "func", SIGNOFF_CLK_NS = "6.0" }

[[mode]]
name = "shift"
sdc = ["constraints/decorah_tmu.sdc"]
vars = { SIGNOFF_MODE = "shift", SIGNOFF_CLK_NS = "6.0" }

[[mode]]
name = "mbist"
sdc = ["constraints/decorah_tmu.sdc"]
vars = { SIGNOFF_MODE = "mbist", SIGNOFF_CLK_NS = "6.0" }

[timing]
max_delay_ns = 6.0
