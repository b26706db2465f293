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
names = ["cmd_data"]
reason = "command bits that no opcode uses are ignored, as the interface document states"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_sequencer.bc_req", "u_ring_head.bc_busy", "u_ring_head.bc_done", "u_ring_head.rec_ack", "u_status_unit.rec_req"]
reason = "four-phase handshakes of the broadcast and of the last record between the sequencer, the status unit and the ring head"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage0_q", "u_ring_rst_sync.stage1_q"]
reason = "reset synchronizer of the ring domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage0_q", "u_core_rst_sync.stage1_q"]
reason = "reset synchronizer of the core domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_core_rst_pipe.first_q", "u_core_rst_pipe.rst_out_n", "u_fill_slice*.part_valid", "u_fill_slice*.u_cg_beat.u_icg.ENA", "u_wb_slice*.wb_taken"]
reason = "the raw reset only forces the handshake outputs low and so clears what they gate; its release reaches these registers through the synchronizer and the pipeline, and the bypass that test_mode selects is off in func"

[[crossing]]
scheme = "other"
from = ["u_core_rst_pipe.rst_out_n", "u_ring_rst_pipe.rst_out_n"]
reason = "each synchronized reset goes to the partitions and to the other domain's level synchronizers (sync_2ff first stages); inside a partition the level is synchronized again, which the partition's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data moves only in shift, where both clocks are one 100 MHz test clock; in func scan_en is 0 and the chains capture nothing from it"
