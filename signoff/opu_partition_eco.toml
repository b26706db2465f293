include = ["signoff/opu_partition.limits.toml", "signoff/opu_partition.modes.toml", "signoff/opu_partition.common.toml", "signoff/opu_partition.params_1.0.toml"]
name = "opu_partition-eco"
design = "designs/opu_partition_eco.json"

# RELEASE 1.1
# The gradient guard as an ECO on the routed 1.0 partition. The reference netlist is the
# synthesis of the patched RTL.
[files]
synth = "build/opu_partition_eco/synth/opu_partition.v"
def = "build/opu_partition_eco/final/opu_partition.def"
gds = "build/opu_partition_eco/final/opu_partition.gds"

[frozen]
start = "build/opu_partition/detail_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_control.grad_zeroed_q*", "u_param_regs.g_status*5*.u_sync.*"]
reason = "the routed 1.0 partition before fill; the ECO adds the guard, the flag and its synchronizer, and their three flops, named as the patched synthesis names them, are new sinks of the clock trees"

# CROSSINGS OF THE CHANGE
[[crossing]]
scheme = "synchroniser"
from = ["u_control.grad_zeroed_q"]
reason = "the gradient guard flag, a status level read over the ring like the other STATUS bits"

# ECO TARGETS
# Derived in the ECO's run record from its plan: 50 cells added, no start cell moved, 97 nets
# with a new pin and up to 10 more that the router moves aside, and timing at sign-off no more
# than 10 ps (setup) and 2 ps (hold) below release 1.0.
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 107

[[goal]]
figure = "setup_slack_ns"
min = 0.0749

[[goal]]
figure = "hold_slack_ns"
min = 0.0084
