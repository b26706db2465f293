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

# SETUP AT SS
# The LVT cells on the data path of every endpoint within 5 ps of a setup miss, which the ECO
# turns into their SLVT twins of the same footprint, with no change to placement or wires.
if {$corner eq "SS"} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max 5.0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![string match *_ASAP7_75t_L $master] || [regexp {^(SDF|DFF|ICG|TAP)} $master]} continue
            if {[string match clk* [get_full_name $cell]]} continue
            dict set cells [get_full_name $cell] $master
        }
    }
    set table [open $out/reports/eco_setup_SS.tsv w]
    dict for {name master} $cells {
        puts $table "$name\t$master"
    }
    close $table
    puts "ECO scan SS: [dict size $cells] LVT cells on paths within 5 ps of a setup miss"
}
