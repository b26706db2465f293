source flow/common/platform.tcl
set out $::env(CLUSTER_OUT)

# ONE CORNER
# The routed top is timed one corner a session on extracted wires, as sign-off times it. With
# both corners in one session the flow reads hold at the fill ports about 10 ps apart from it.
set corner $eco_corner
read_corner_libs $corner
read_liberty $::env(PARTITION_LIB_$corner)
read_db $out/6_detail_route.odb
source $rc_script
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)

# ENDPOINTS
# Hold at FF of every endpoint within 10 ps of a miss, and setup at SS of every endpoint, so
# that the ECO knows what room each register it touches has.
set check [expr {$corner eq "SS" ? "max" : "min"}]
set limit [expr {$corner eq "SS" ? 1e9 : 10.0}]
set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit]
set table [open $out/reports/eco_scan_$corner.tsv w]
set worst ""
foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    puts $table [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] $slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
close $table
puts [format "ECO scan %s: %d endpoints, worst %s slack %.1f ps" $corner [llength $paths] $check $worst]
