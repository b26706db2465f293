include = ["signoff/opu_cluster.limits.toml", "signoff/opu_cluster.sources.toml", "signoff/opu_cluster.common.toml", "signoff/opu_cluster.broadcast.toml"]
name = "opu_cluster-1ghz-fix"
design = "designs/opu_cluster_1ghz_fix.json"

# RELEASE 2.2
# The 2.1 function with its mends, laid out anew from synthesis with the 2.0 flow, hooks and
# constraints at core_clk 1,000 ps, around eight copies of the 2.2 partition, with the spare
# cells of 2.0 at both levels. designs/opu_cluster_1ghz_fix.json is written by make fix-designs,
# and its bench is the 2.2 bench with +release=2.2.
[files]
synth = "build/opu_cluster_1ghz_fix/synth/opu_cluster.v"
def = "build/opu_cluster_1ghz_fix/final/opu_cluster.def"
gds = "build/opu_cluster_1ghz_fix/final/opu_cluster.gds"

# The levels check reads the 2.2 partition's own sign-off, named here, since sign-off otherwise
# takes the newest run on the same GDS and RTL.
[[macro]]
name = "opu_partition"
report = "build/signoff/opu_partition-1ghz-fix/report.json"
lef = "build/opu_partition_1ghz_fix/views/opu_partition.lef"
gds = "build/opu_partition_1ghz_fix/final/opu_partition.gds"
lib = { slow = "build/opu_partition_1ghz_fix/views/opu_partition_SS.lib", typical = "build/opu_partition_1ghz_fix/views/opu_partition_TT.lib", fast = "build/opu_partition_1ghz_fix/views/opu_partition_FF.lib" }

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
