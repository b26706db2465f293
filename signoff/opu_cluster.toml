include = ["signoff/opu_cluster.limits.toml", "signoff/opu_cluster.sources.toml", "signoff/opu_cluster.modes.toml", "signoff/opu_cluster.common.toml", "signoff/opu_cluster.broadcast_1.0.toml"]
design = "designs/opu_cluster.json"

[files]
synth = "build/opu_cluster/synth/opu_cluster.v"
def = "build/opu_cluster/final/opu_cluster.def"
gds = "build/opu_cluster/final/opu_cluster.gds"

[[macro]]
name = "opu_partition"
lef = "build/opu_partition/views/opu_partition.lef"
gds = "build/opu_partition/final/opu_partition.gds"
lib = { slow = "build/opu_partition/views/opu_partition_SS.lib", typical = "build/opu_partition/views/opu_partition_TT.lib", fast = "build/opu_partition/views/opu_partition_FF.lib" }
