include = ["signoff/opu_cluster.limits.toml", "signoff/opu_cluster.sources.toml", "signoff/opu_cluster.common.toml", "signoff/opu_cluster.broadcast_1.0.toml"]
name = "opu_cluster-1ghz-metal"
design = "designs/opu_cluster_1ghz_metal.json"

# RELEASE 2.1
# The final 2.0 top with the step record's new precedence and the revision field, made in metal
# on existing gates and spare cells, around eight copies of the unchanged 2.0 partition.
# files.synth is the 2.1 RTL synthesized with the 2.0 settings.
[files]
synth = "build/opu_cluster_metal/synth/opu_cluster.v"
def = "build/opu_cluster_metal/final/opu_cluster.def"
gds = "build/opu_cluster_metal/final/opu_cluster.gds"

# The partition is the 2.0 partition, so the levels check reads the 2.0 partition's sign-off,
# which judged this GDS and RTL. Named here, since sign-off otherwise takes the newest run on
# them, and the 2.1 partition's run (open only on its frozen check, see signoff/pending) may be
# newer.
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

# METAL-ONLY CHANGE
# Base layers, placement, clock tree and pins of the final 2.0 top. The nets whose pins change
# are routed again on M1 to M4, which their 2.0 wires already used, so every via and metal from
# V4 and M5 up is kept as it was.
[frozen]
start = "build/opu_cluster_1ghz/final/opu_cluster.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 rewires existing gates and spare cells of the final, filled 2.0 top in the lower metals; no cell is added, removed, moved or resized"

# GRADE TARGETS
# 2.1 may lose at most 1 ps of setup and hold against the 2.0 sign-off (+12.3 ps and +5.3 ps).
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0113

[[goal]]
figure = "hold_slack_ns"
min = 0.0043

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9
