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

# PORT INPUT ENDPOINTS
# Slack of every endpoint behind a fill or write-back ready input: hold at FF, setup at SS.
set check [expr {$corner eq "SS" ? "max" : "min"}]
set inputs [get_ports {fill*_valid fill*_data[*] fill*_row[*] fill*_operand[*] fill*_beat[*] wb*_ready}]
set paths [find_timing_paths -path_delay $check -from $inputs -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e9]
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
