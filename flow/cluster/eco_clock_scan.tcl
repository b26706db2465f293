source flow/common/platform.tcl
set out $::env(CLUSTER_OUT)

# CLOCK SPREAD ON THE ROUTED TOP
# The fill slices' part_valid flops hang alone on branches that the tree stage balances 55 ps
# ahead of the mean for the fill inputs' hold, on estimated wires. Routed, two of them came 12
# and 18 ps ahead of their slices' own port registers, and were the earliest core_clk sinks of
# the cluster (333.7 ps at SS, against 445.4 ps at the latest). This session times the routed
# top at SS on extracted wires, takes the partitions' flops from their view (clock pin arrival
# plus the view's clock tree paths), and plans delay buffers between a valid flop and its
# branch while the flop stands more than skew_aim before the latest sink. A buffer is tried in
# this session and timed, and is kept in the plan only while the flop's setup at SS keeps
# setup_floor. The plan goes to the ECO stage, which makes the edits on the routed database.
set skew_aim 90.0
set setup_floor 30.0
set delay_cell BUFx2_ASAP7_75t_L
set max_buffers 3

read_corner_libs SS
read_liberty $::env(PARTITION_LIB_SS)
read_db $out/6_detail_route.odb
set block [ord::get_db_block]
source $rc_script
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)

# The view's clock tree path of core_clk at a pin slew of 20 ps, the fourth table entry.
proc view_tree_path {lib kind} {
    set file [open $lib]
    set text [read $file]
    close $file
    set pin [string first {pin("core_clk")} $text]
    set arc [string first "timing_type : $kind;" $text $pin]
    if {$pin < 0 || $arc < 0} {
        error "no $kind of core_clk in $lib"
    }
    set start [expr {[string first {values("} $text $arc] + 8}]
    set values [string range $text $start [expr {[string first {"} $text $start] - 1}]]
    return [lindex [split $values ,] 3]
}
set view_latest [view_tree_path $::env(PARTITION_LIB_SS) max_clock_tree_path]
set view_earliest [expr {[view_tree_path $::env(PARTITION_LIB_SS) min_clock_tree_path] * 1.05 / 0.95}]

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc spread {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || $master eq "opu_partition"} continue
        lappend arrivals [late_arrival $pin]
    }
    foreach pin [get_pins u_part*/core_clk] {
        set arrival [late_arrival $pin]
        lappend arrivals [expr {$arrival + $::view_earliest}] [expr {$arrival + $::view_latest}]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

lassign [spread] earliest latest
set floor [expr {$latest - $skew_aim}]
puts [format "ECO clock scan: core_clk sinks at SS from %.1f to %.1f ps (spread %.1f ps), floor %.1f ps" \
    $earliest $latest [expr {$latest - $earliest}] $floor]

# TRIALS
set plan [open $out/reports/eco_clock_plan.tsv w]
for {set strip 0} {$strip < 8} {incr strip} {
    set flop [$block findInst "u_fill_slice$strip.part_valid\$_SDFF_PP0_"]
    if {$flop eq "NULL"} {
        error "no part_valid flop in fill slice $strip"
    }
    set name [$flop getName]
    set clock_pin [get_pins $name/CLK]
    set before [late_arrival $clock_pin]
    set arrival $before
    set count 0
    while {$arrival < $floor && $count < $max_buffers} {
        set paths [find_timing_paths -path_delay max -from $clock_pin]
        set room [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
        set pin [$flop findITerm CLK]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] eco_clock_trial_$strip$count]
        set trial_net [odb::dbNet_create $block eco_clock_trial_${strip}${count}_net]
        set feed [$pin getNet]
        $pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $trial_net
        $pin connect $trial_net
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        set delayed [late_arrival $clock_pin]
        set paths [find_timing_paths -path_delay max -from $clock_pin]
        set room_after [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
        if {$room_after < $setup_floor} {
            puts [format "%s: a buffer would leave setup %.1f ps, under %.1f ps; stopped" $name $room_after $setup_floor]
            break
        }
        incr count
        set arrival $delayed
    }
    puts $plan [format "%s\t%d\t%.1f\t%.1f\t%.1f" $name $count $before $arrival $floor]
    puts [format "%s: %.1f ps, %d buffers, %.1f ps after them (floor %.1f ps)" $name $before $count $arrival $floor]
}
close $plan
