include = ["signoff/opu_partition.limits.toml", "signoff/opu_partition.modes.toml", "signoff/opu_partition.common.toml", "signoff/opu_partition.params.toml"]
name = "opu_partition-fix"
design = "designs/opu_partition_fix.json"

# RELEASE 1.2
# The 1.1 function with its mends, laid out anew from synthesis with the 1.0 flow and
# constraints at core_clk 1,176 ps. designs/opu_partition_fix.json is written by make
# fix-designs, and its bench is the 2.2 bench with +release=1.2.
[files]
synth = "build/opu_partition_fix/synth/opu_partition.v"
def = "build/opu_partition_fix/final/opu_partition.def"
gds = "build/opu_partition_fix/final/opu_partition.gds"

# CROSSINGS OF RELEASE 1.1
[[crossing]]
scheme = "synchroniser"
from = ["u_control.grad_zeroed_q"]
reason = "the gradient guard flag, a status level read over the ring like the other STATUS bits"
