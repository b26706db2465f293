set eco_corner FF
source flow/cluster/eco_scan.tcl
