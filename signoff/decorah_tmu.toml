include = ["signoff/decorah_tmu.limits.toml", "signoff/decorah_tmu.common.toml"]
design = "designs/decorah_tmu.json"

# The top's DRC and LVS read the merged GDS with the four partitions in it,
# 6.1 mm2 in all, so every tool gets three times its time-out.
patience = 3

# The partition's views as its views stage writes them; an early run may
# point this at views of a placed partition.
[vars]
channel_views = "build/tmu_channel/views"
# The partition's whole run at the same grade, whose verdict and workload
# power the top takes for each partition.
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

# FAULTS
# Two deliberate bugs in mbist_fail, each of which the bench must catch: the
# fail set only at the end of the run, as in release 1.0.1, and the early
# fail without the mask of an earlier run's fail bits.
[[fault]]
name = "mbist_fail_at_done"
build = "sh tests/faults/mbist_fail_fault.sh fail_at_done"
fails = "bench"

[[fault]]
name = "mbist_stale_fail"
build = "sh tests/faults/mbist_fail_fault.sh stale_fail"
fails = "bench"
