source flow/cluster/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
open_cluster $out/4_post_cts.odb 1

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7, with a quarter of each layer kept back for the
# detailed router. The route stops with an error on any overflow, and the congestion report
# then shows where.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
stage_figures 5_global_route_first "overflow 0, [cluster_clock_figures]"

# REPAIR ON GLOBAL ROUTES
# Only the nets that the repair touched are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -setup_margin 0
set_dont_use $delay_cells
join_regions
detailed_placement
check_placement
global_route -end_incremental
save_stage 5_global_route

estimate_parasitics -global_routing
report_wire_length -summary -global_route
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $reports/5_global_route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports/5_global_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_route_electrical.txt
stage_figures 5_global_route "overflow 0, [cluster_clock_figures]"
