[[mode]]
name = "func"
sdc = ["constraints/opu_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opu_cluster_shift.sdc"]
