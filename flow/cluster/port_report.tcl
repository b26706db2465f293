source flow/common/platform.tcl

# ONE CORNER
# As sign-off does: the reference register of the port budgets is then right at this corner.
set corner $::env(REPORT_CORNER)
read_corner_libs $corner
read_liberty $::env(PARTITION_LIB_$corner)
read_db $::env(REPORT_DB)
source $rc_script
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
if {$::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $::env(CLUSTER_SDC)

# PORT GROUPS
set check [expr {$corner eq "SS" ? "max" : "min"}]
set report [open $::env(REPORT_FILE) w]
proc group_slack {label args} {
    set paths [find_timing_paths -path_delay $::check {*}$args -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e9]
    set worst ""
    set below_zero 0
    set below_ten 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        incr below_zero [expr {$slack < 0}]
        incr below_ten [expr {$slack < 10}]
    }
    if {$worst eq ""} {
        error "no $::check path for $label"
    }
    set line [format "%-34s %s %7.1f ps, %5d endpoints, %4d below 0, %4d below 10 ps" \
        $label $::check $worst [llength $paths] $below_zero $below_ten]
    puts $line
    puts $::report $line
}
group_slack "fill inputs" -from [get_ports {fill*_valid fill*_data[*] fill*_row[*] fill*_operand[*] fill*_beat[*]}]
group_slack "fill ready outputs" -to [get_ports fill*_ready]
group_slack "write-back outputs" -to [get_ports {wb*_valid wb*_data[*] wb*_row[*] wb*_operand[*] wb*_beat[*]}]
group_slack "write-back ready inputs" -from [get_ports wb*_ready]
group_slack "command and status inputs" -from [get_ports {cmd_valid cmd_data[*] sts_ready}]
group_slack "command and status outputs" -to [get_ports {cmd_ready sts_valid sts_data[*]}]
group_slack "ring inputs" -from [get_ports ring_in_*]
group_slack "ring outputs" -to [get_ports ring_out_*]
group_slack "scan inputs" -from [get_ports scan_in*]
group_slack "fill registers into the partitions" -from [get_cells u_fill_slice*.part_*] -to [get_pins u_part*/*]
group_slack "all" 

# PORT REGISTERS FROM THE MEAN
# Midway arrival, as the port budgets count it.
set mean [mean_clock_arrival core_clk]
set offsets {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] || [string match u_part* $name]} {
        continue
    }
    set group other
    if {[regexp {^u_fill_slice\d\.part_} $name]} {
        set group fill
    } elseif {[regexp {^u_wb_slice\d\.wb_(data|row|operand|beat)} $name]} {
        set group write-back
    }
    with_output_to_variable arrival [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
        error "no arrival at $name"
    }
    dict lappend offsets $group [expr {($early + $late) / 2.0 - $mean}]
}
foreach group {fill write-back other} {
    set values [dict get $offsets $group]
    set line [format "%-10s registers %5d, from the mean %+.1f to %+.1f ps (mean %.1f ps at %s)" $group \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $corner]
    puts $line
    puts $report $line
}
close $report
