source flow/common/platform.tcl
set out $::env(CLUSTER_OUT)

# SHIFT MODE AT SS
# In shift the reset ports are timed like the other inputs, so each synchronizer's clear has a
# removal check against its own clock, which the functional mode leaves out. The routed top is
# timed one corner a session on extracted wires, as sign-off times it.
read_corner_libs SS
read_liberty $::env(PARTITION_LIB_SS)
read_db $out/6_detail_route.odb
source $rc_script
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc [regsub {\.sdc$} $::env(CLUSTER_SDC) _shift.sdc]

# ASYNCHRONOUS PINS WITHIN 10 PS OF A REMOVAL MISS
set table [open $out/reports/eco_scan_removal.tsv w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 10.0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    if {![regexp {/(RESETN|SETN)$} [get_full_name $pin]]} continue
    puts $table [format "%s\t%.2f" [get_full_name $pin] [get_property $path slack]]
    incr count
}
close $table
puts "ECO scan removal: $count asynchronous pins within 10 ps of a removal miss in shift at SS"
