source flow/cluster/design.tcl

read_db $out/2_place.odb
set block [ord::get_db_block]
read_sdc $::env(CLUSTER_SDC)
source $rc_script
set_dont_use $dont_use_cells

# SPARE CELLS
# About 1% of the top's cells, once it is placed. Half of the groups sit by the port registers
# of the fill and write-back slices and by the command, step, status and ring logic, and each
# group joins the region of its anchor.
set spare_groups 22
set spare_focus {
    ports {u_fill_slice* u_wb_slice*}
    control {u_cmd_sequencer* u_step_unit* u_status_unit*}
    ring {u_ring_head*}
}
set spare_bins {6 6}
source flow/common/spares.tcl

detailed_placement
check_placement -verbose
save_stage 2_place
