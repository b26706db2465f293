set eco_corner SS
source flow/cluster/eco_scan.tcl
