include = ["signoff/opu_cluster.limits.toml", "signoff/opu_cluster.sources.toml", "signoff/opu_cluster.common.toml", "signoff/opu_cluster.broadcast_1.0.toml"]
name = "opu_cluster-1ghz"
design = "designs/opu_cluster_1ghz.json"

# RELEASE 2.0
# The 1.1 function on a new base at core_clk 1,000 ps, around eight copies of the 2.0
# partition, with spare cells at both levels.
[files]
synth = "build/opu_cluster_1ghz/synth/opu_cluster.v"
def = "build/opu_cluster_1ghz/final/opu_cluster.def"
gds = "build/opu_cluster_1ghz/final/opu_cluster.gds"

# The levels check reads the 2.0 partition's own sign-off, named here, since sign-off otherwise
# takes the newest run on the same GDS and RTL, and the 2.1 partition's may be newer.
[[macro]]
name = "opu_partition"
report = "build/signoff/opu_partition-1ghz/report.json"
lef = "build/opu_partition_1ghz/views/opu_partition.lef"
gds = "build/opu_partition_1ghz/final/opu_partition.gds"
lib = { slow = "build/opu_partition_1ghz/views/opu_partition_SS.lib", typical = "build/opu_partition_1ghz/views/opu_partition_TT.lib", fast = "build/opu_partition_1ghz/views/opu_partition_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/opu_cluster_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opu_cluster_1ghz_shift.sdc"]

# GRADE TARGETS
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
