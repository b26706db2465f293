source flow/common/platform.tcl
set build $::env(BUILD_DIR)
open_stage $build/scan_stitch.odb SS

# SPARE CELLS
# About 1% of the partition's cells, after the scan stitch so that the spare flops stay out of
# the chains. Half of the groups sit by the lane's stages, the control and ring logic and the
# port registers of the intake and packer.
set spare_groups 27
set spare_focus {
    lane {g_lane*}
    control {u_control* u_param_regs* u_sequencer* u_tracker*}
    ring {u_ring_node*}
    ports {u_intake* u_packer*}
}
set spare_bins {4 8}
source flow/common/spares.tcl

# SAVE
write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
