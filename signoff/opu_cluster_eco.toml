include = ["signoff/opu_cluster.limits.toml", "signoff/opu_cluster.sources.toml", "signoff/opu_cluster.modes.toml", "signoff/opu_cluster.common.toml", "signoff/opu_cluster.broadcast_1.0.toml"]
name = "opu_cluster-eco"
design = "designs/opu_cluster_eco.json"

# RELEASE 1.1
# The 1.0 top, unchanged, around eight copies of the ECO partition. Only the merged GDS and
# the partitions' views differ from release 1.0.
[files]
synth = "build/opu_cluster/synth/opu_cluster.v"
def = "build/opu_cluster_eco/final/opu_cluster.def"
gds = "build/opu_cluster_eco/final/opu_cluster.gds"

[[macro]]
name = "opu_partition"
lef = "build/opu_partition_eco/views/opu_partition.lef"
gds = "build/opu_partition_eco/final/opu_partition.gds"
lib = { slow = "build/opu_partition_eco/views/opu_partition_SS.lib", typical = "build/opu_partition_eco/views/opu_partition_TT.lib", fast = "build/opu_partition_eco/views/opu_partition_FF.lib" }

[frozen]
start = "build/opu_cluster/6_detail_route.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the routed top of release 1.0 before fill, as for the partition: its netlist, placement, clock tree and every wire are kept, fill is added as in 1.0, and only the partition inside each macro changes"

# ECO TARGETS
# Nothing of the top changes, and timing at sign-off is no more than 10 ps (setup) and 2 ps
# (hold) below release 1.0.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0575

[[goal]]
figure = "hold_slack_ns"
min = 0.0038
