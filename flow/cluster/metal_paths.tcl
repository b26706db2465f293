source flow/common/platform.tcl

# ONE CORNER
set corner $::env(REPORT_CORNER)
read_corner_libs $corner
read_liberty $::env(PARTITION_LIB_$corner)
read_db $::env(REPORT_DB)
source $rc_script
set ::clock_tree_built 1
read_spef $::env(REPORT_SPEF)
read_sdc $::env(CLUSTER_SDC)

# PATHS OF THE CHANGE
# The worst path through each output pin that the ECO rewires, into each register it changes,
# and from sts_ready into the status queue, whose multiplexers the ECO leaves alone.
set check [expr {$corner eq "SS" ? "max" : "min"}]
set report [open $::env(REPORT_FILE) w]
proc worst {label args} {
    set paths [find_timing_paths -path_delay $::check {*}$args -group_path_count 1 -slack_max 1e9]
    if {[llength $paths] == 0} {
        set line [format "%-58s %s   none" $label $::check]
    } else {
        set path [lindex $paths 0]
        set line [format "%-58s %s %7.1f ps  %s" $label $::check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts $::report $line
    puts $line
}

foreach pin [split $::env(REPORT_THROUGH) " "] {
    if {[llength [get_pins -quiet $pin]] == 0} {
        worst "through $pin (not in this layout)"
        continue
    }
    worst "through $pin" -through [get_pins $pin]
}
foreach register [split $::env(REPORT_REGISTERS) " "] {
    worst "into $register" -to [get_pins $register/D]
}
worst "sts_ready into the status queue" -from [get_ports sts_ready] -to [get_pins u_status_unit.entry_data*/D]
worst "into the status queue from anywhere" -to [get_pins u_status_unit.entry_data*/D]
close $report
