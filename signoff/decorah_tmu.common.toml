include = ["signoff/top.common.toml"]

[files]
synth = "build/decorah_tmu/synth.v"
def = "build/decorah_tmu/final.def"
gds = "build/decorah_tmu/final.gds"
