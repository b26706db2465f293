include = ["signoff/opu_partition.limits.toml", "signoff/opu_partition.modes.toml", "signoff/opu_partition.common.toml", "signoff/opu_partition.params_1.0.toml"]
design = "designs/opu_partition.json"

[files]
synth = "build/opu_partition/synth/opu_partition.v"
def = "build/opu_partition/final/opu_partition.def"
gds = "build/opu_partition/final/opu_partition.gds"
