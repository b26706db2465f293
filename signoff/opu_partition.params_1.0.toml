# CROSSING OF THE PARAMETER SET, RELEASES 1.0 TO 2.1
# The working registers of these releases copy the shadow registers when the partition goes
# idle, which can be any number of cycles after the flag changed, so this reason does not hold
# for a ring write that meets that copy. Releases 1.2 and 2.2 sample the shadows at the flag's
# change (opu_partition.params.toml).
[[crossing]]
scheme = "qualified"
from = ["u_param_regs.seed_tag", "u_param_regs.seed_shadow", "u_param_regs.row_count_shadow", "u_param_regs.lr_t_shadow", "u_param_regs.eps_t_shadow", "u_param_regs.decay_shadow", "u_param_regs.c1_shadow", "u_param_regs.c2_shadow"]
reason = "shadow registers hold from their ring writes until after the commit, and the working registers take them only on a change of the synchronized commit flag"
