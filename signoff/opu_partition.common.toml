[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the cluster's scan interface, and nothing inside it has a reset bypass to steer"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_control.armed_q", "u_control.busy_q", "u_control.fill_error_q", "u_control.param_error_q", "u_control.step_done_q", "u_param_regs.commit_count[0]"]
reason = "status levels read over the ring, and the commit flag, which toggles once for each commit"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_param_regs.u_ring_level_sync.stage0_q"]
reason = "the ring reset as a level on the core side of the commit crossing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_param_regs.u_core_level_sync.stage0_q"]
reason = "the core reset as a level on the ring side of the commit crossing"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied to the partition index at the top"
