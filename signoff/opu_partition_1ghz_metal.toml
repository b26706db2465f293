include = ["signoff/opu_partition.limits.toml", "signoff/opu_partition.common.toml", "signoff/opu_partition.params_1.0.toml"]
name = "opu_partition-1ghz-metal"
design = "designs/opu_partition_1ghz_metal.json"

# RELEASE 2.1
# The 2.0 partition, unchanged: release 2.1 changes only the top's metal. make metal copies its
# final DEF and GDS into the 2.1 folder, which [frozen] compares with the 2.0 partition.
[files]
synth = "build/opu_partition_1ghz/synth/opu_partition.v"
def = "build/opu_partition_metal/final/opu_partition.def"
gds = "build/opu_partition_metal/final/opu_partition.gds"

[frozen]
start = "build/opu_partition_1ghz/final/opu_partition.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the partition of release 2.1 is the final 2.0 partition, with every cell, connection and wire kept"

# PORT BUDGETS
# Those of release 2.0, see the integration notes, section Partition budgets of release 2.0.
[[timing.port]]
name = "fill_peek_*"
modes = ["func"]
input_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "wb_ready"
modes = ["func"]
input_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fill_ready"
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/opu_partition_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opu_partition_1ghz.sdc"]

# CROSSINGS OF RELEASE 1.1
[[crossing]]
scheme = "synchroniser"
from = ["u_control.grad_zeroed_q"]
reason = "the gradient guard flag, a status level read over the ring like the other STATUS bits"

# GRADE TARGETS
# At most 1 ps below the 2.0 sign-off (+27.5 ps setup, +8.4 ps hold).
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0265

[[goal]]
figure = "hold_slack_ns"
min = 0.0074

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
max = 0
