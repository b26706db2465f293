# CROSSING OF THE PARAMETER SET
[[crossing]]
scheme = "qualified"
from = ["u_param_regs.seed_tag", "u_param_regs.seed_shadow", "u_param_regs.row_count_shadow", "u_param_regs.lr_t_shadow", "u_param_regs.eps_t_shadow", "u_param_regs.decay_shadow", "u_param_regs.c1_shadow", "u_param_regs.c2_shadow"]
reason = "the core side samples the shadow registers and the seed tag into its held set only in the cycle after the synchronized commit flag changes, at most four core_clk cycles (4.7 ns at 850 MHz) after the ring edge that toggled it; the commit takes a ring slot of its own, so no ring write and no later commit changes them within one ring_clk cycle (10 ns) of that edge"
