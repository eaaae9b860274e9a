include = ["signoff/decorah_tmu.limits.toml", "signoff/decorah_tmu.common.toml"]
design = "designs/decorah_tmu.json"

# The top's DRC and LVS read the merged GDS with the four partitions in it,
# 6.1 mm2 in all, so every tool gets three times its time-out.
patience = 3

# The partition's views as its views stage writes them; an early run may
# point this at views of a placed partition.
[vars]
channel_views = "build/tmu_channel/views"

[files]
synth = "build/decorah_tmu/synth.v"
def = "build/decorah_tmu/final.def"
gds = "build/decorah_tmu/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_1p_bist_model.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_1p_bist_model.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]
