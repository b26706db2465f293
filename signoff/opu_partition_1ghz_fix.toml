include = ["signoff/opu_partition.limits.toml", "signoff/opu_partition.common.toml", "signoff/opu_partition.params.toml"]
name = "opu_partition-1ghz-fix"
design = "designs/opu_partition_1ghz_fix.json"

# RELEASE 2.2
# The 2.1 function with its mends, laid out anew from synthesis with the 2.0 flow, hooks and
# constraints at core_clk 1,000 ps, with the spare cells of 2.0.
# designs/opu_partition_1ghz_fix.json is written by make fix-designs, and its bench is the 2.2
# bench with +release=2.2.
[files]
synth = "build/opu_partition_1ghz_fix/synth/opu_partition.v"
def = "build/opu_partition_1ghz_fix/final/opu_partition.def"
gds = "build/opu_partition_1ghz_fix/final/opu_partition.gds"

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
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
