include = ["signoff/decorah_tmu_2p.limits.toml", "signoff/decorah_tmu_2p.common.toml"]
design = "designs/decorah_tmu_2p.json"

# The derivative's DRC and LVS read the merged GDS with the four partitions
# in it, so every tool gets three times its time-out, as at the base's top.
patience = 3

# The partitions are those of the base, reused as hardened: their views, and
# their whole run at the same grade for verdict and workload power.
[vars]
channel_views = "build/tmu_channel/views"
channel_report = "build/signoff/tmu_channel_full/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/decorah_tmu.sdc"]
vars = { SIGNOFF_MODE = "func", SIGNOFF_CLK_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/decorah_tmu.sdc"]
vars = { SIGNOFF_MODE = "shift", SIGNOFF_CLK_NS = "7.5" }

[[mode]]
name = "mbist"
sdc = ["constraints/decorah_tmu.sdc"]
vars = { SIGNOFF_MODE = "mbist", SIGNOFF_CLK_NS = "7.5" }

[timing]
max_delay_ns = 7.5

# The base's two deliberate bugs in mbist_fail, in the shared MBIST sequencer.
[[fault]]
name = "mbist_fail_at_done"
build = "sh tests/faults/mbist_fail_fault.sh fail_at_done"
fails = "bench"

[[fault]]
name = "mbist_stale_fail"
build = "sh tests/faults/mbist_fail_fault.sh stale_fail"
fails = "bench"
