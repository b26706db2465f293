# PORT BUDGETS
# Derived from the top's register slices, see the specification, section Partition port budgets.
[[timing.port]]
name = "fill_peek_*"
modes = ["func"]
input_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "wb_ready"
modes = ["func"]
input_ns = [0.0, 0.65]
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
sdc = ["constraints/opu_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opu_partition.sdc"]
