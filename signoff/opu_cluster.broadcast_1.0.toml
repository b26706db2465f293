# CROSSINGS OF THE BROADCAST AND THE LAST RECORD, RELEASES 1.0 TO 2.1
# In these releases a core reset clears the broadcast's sources while the head may still place
# their words, and a ring reset leaves the last record's request standing, so these reasons do
# not hold under either reset. Releases 1.2 and 2.2 keep the broadcast set in copies that no
# reset clears and drop the request in a ring reset (opu_cluster.broadcast.toml).
[[crossing]]
scheme = "qualified"
from = ["u_cmd_sequencer.bc_seed_valid", "u_cmd_sequencer.bc_c1", "u_cmd_sequencer.bc_c2", "u_cmd_sequencer.bc_decay", "u_cmd_sequencer.bc_eps_t", "u_cmd_sequencer.bc_lr_t", "u_cmd_sequencer.g_count[*].count_q", "u_cmd_sequencer.stage_seed"]
reason = "the parameter set is held from the rise of the broadcast request until the head drops its busy level, and the head reads it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_status_unit.rec_data"]
reason = "the last record is held from the rise of its request until the acknowledge falls, and the head takes it on the synchronized request"
