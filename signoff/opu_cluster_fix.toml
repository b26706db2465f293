include = ["signoff/opu_cluster.limits.toml", "signoff/opu_cluster.sources.toml", "signoff/opu_cluster.modes.toml", "signoff/opu_cluster.common.toml", "signoff/opu_cluster.broadcast.toml"]
name = "opu_cluster-fix"
design = "designs/opu_cluster_fix.json"

# RELEASE 1.2
# The 1.1 function with its mends, laid out anew from synthesis with the 1.0 flow and
# constraints at core_clk 1,176 ps, around eight copies of the 1.2 partition.
# designs/opu_cluster_fix.json is written by make fix-designs, and its bench is the 2.2 bench
# with +release=1.2.
[files]
synth = "build/opu_cluster_fix/synth/opu_cluster.v"
def = "build/opu_cluster_fix/final/opu_cluster.def"
gds = "build/opu_cluster_fix/final/opu_cluster.gds"

# The levels check reads the 1.2 partition's own sign-off, named here, since sign-off otherwise
# takes the newest run on the same GDS and RTL.
[[macro]]
name = "opu_partition"
report = "build/signoff/opu_partition-fix/report.json"
lef = "build/opu_partition_fix/views/opu_partition.lef"
gds = "build/opu_partition_fix/final/opu_partition.gds"
lib = { slow = "build/opu_partition_fix/views/opu_partition_SS.lib", typical = "build/opu_partition_fix/views/opu_partition_TT.lib", fast = "build/opu_partition_fix/views/opu_partition_FF.lib" }
