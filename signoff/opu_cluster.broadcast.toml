# CROSSINGS OF THE BROADCAST AND THE LAST RECORD
[[crossing]]
scheme = "qualified"
from = ["u_cmd_sequencer.bc_seed_valid", "u_cmd_sequencer.bc_c1", "u_cmd_sequencer.bc_c2", "u_cmd_sequencer.bc_decay", "u_cmd_sequencer.bc_eps_t", "u_cmd_sequencer.bc_lr_t", "u_cmd_sequencer.bc_count", "u_cmd_sequencer.bc_seed"]
reason = "the broadcast set is a copy that no reset clears and that changes only when the step unit's result is taken (the seed mark when the request rises), which comes after the head has dropped its busy level of the last broadcast, or after a core reset of at least 8 ring_clk cycles, longer than the head takes to see the request fall; the head reads the set only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_status_unit.rec_data"]
reason = "the last record is held from the rise of its request until the acknowledge falls, or until a ring reset drops the request while the head is held in reset; the head takes it on the synchronized request"
