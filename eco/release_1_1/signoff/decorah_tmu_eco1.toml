include = ["signoff/decorah_tmu.limits.toml", "signoff/decorah_tmu.common.toml", "signoff/decorah_tmu_eco1.goals.toml"]
name = "decorah_tmu-eco1"
design = "designs/decorah_tmu_eco1.json"
patience = 3

[vars]
channel_views = "build/tmu_channel/views"

# The patched copy's netlist, and the released top's final database with the
# ECO's cones in it.
[files]
synth = "build/decorah_tmu_eco1/synth.v"
def = "build/decorah_tmu_eco1/final.def"
gds = "build/decorah_tmu_eco1/final.gds"

# MACROS
# The models of the patched copy of the bench.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/decorah_tmu_eco1/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/decorah_tmu_eco1/src/tb/models/sram_1p_bist_model.sv", "build/decorah_tmu_eco1/src/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/decorah_tmu_eco1/src/tb/models/sram_1p_bist_model.sv", "build/decorah_tmu_eco1/src/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[frozen]
start = "build/decorah_tmu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["buffer_fail_delay*", "eco1_clock_leaf", "_07232_", "_07233_", "_07234_", "_07235_", "_07236_", "_07237_", "_07238_"]
reason = "buffer_fail_delay[0] and [1] are the two registers that the ECO adds; they are new sinks of the clock tree on eco1_clock_leaf, a new leaf buffer of the same cell beside the changed register's leaf on that leaf's parent net, because every leaf at the register side's arrival is at the fanout limit of 8. _07232_ to _07238_ are the gates of the old fail register's input cone, removed once the new cone drives that register"

# FAULTS
# Two deliberate bugs in the patched copy, each of which the bench must
# catch: the fail set only at the end of the run, as in release 1.0.1, and
# the early fail without the mask of an earlier run's fail bits.
[[fault]]
name = "eco1_fail_at_done"
build = "sh tests/faults/eco1_fault.sh fail_at_done"
fails = "bench"

[[fault]]
name = "eco1_stale_fail"
build = "sh tests/faults/eco1_fault.sh stale_fail"
fails = "bench"
