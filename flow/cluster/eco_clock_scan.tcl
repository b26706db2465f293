source flow/common/platform.tcl
set out $::env(CLUSTER_OUT)

# CLOCK SPREAD ON THE ROUTED TOP
# Routed, core_clk reached the cluster's flops from 333.7 to 445.4 ps at SS, over the clock
# tree check's skew limit of 100 ps, from two causes at the top:
# - The spare flops by the fill and write-back slices stand among registers that are all
#   behind clock gates, so the tree builder gave them leaves of their own at the ends of the
#   strip trees, the latest sinks of all (up to 445.4 ps).
# - The fill slices' part_valid flops hang alone on branches that the tree stage balances 55 ps
#   ahead of the mean for the fill inputs' hold, on estimated wires. Routed, those of slices 4
#   and 5 came 18 and 12 ps ahead of their slices' own port registers, the earliest sinks.
# This session times the routed top at SS on extracted wires, with the partitions' flops taken
# from their view (clock pin arrival plus the view's clock tree paths), and plans two edits for
# the ECO stage that follows:
# - A leaf that drives only spare flops goes, with any buffer left without load, and its flops
#   hang on the net above it whose driver's arrival lies nearest the mean of the top's other
#   core_clk flops. Taps, trunk and branch buffers (dont_touch) are never taken, and a clock
#   gate ends the walk, so a spare flop stays free-running and on its own strip's tree.
# - A valid flop more than skew_aim before the latest sink gets delay buffers between it and
#   its branch, each tried and timed here, and kept while the flop's setup keeps setup_floor.
# The edits are made in this session too, so that the second sees the first, and the session
# is not saved.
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

# Earliest and latest core_clk sink of the flat cluster, and the mean of the top's flops other
# than spares.
proc spread {} {
    set arrivals {}
    set others {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || $master eq "opu_partition"} continue
        set arrival [late_arrival $pin]
        lappend arrivals $arrival
        if {![string match spare_* [get_full_name $cell]]} {
            lappend others $arrival
        }
    }
    foreach pin [get_pins u_part*/core_clk] {
        set arrival [late_arrival $pin]
        lappend arrivals [expr {$arrival + $::view_earliest}] [expr {$arrival + $::view_latest}]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

lassign [spread] earliest latest target
puts [format "ECO clock scan: core_clk sinks at SS from %.1f to %.1f ps (spread %.1f ps), top flops other than spares at a mean of %.1f ps" \
    $earliest $latest [expr {$latest - $earliest}] $target]
set plan [open $out/reports/eco_clock_plan.tsv w]

# SPARE FLOPS
set leaves {}
foreach inst [$block getInsts] {
    if {![string match spare_g*_flop [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set lonely 1
    foreach sink [sinks_of $net] {
        if {![string match spare_g*_flop [[$sink getInst] getName]]} {
            set lonely 0
        }
    }
    if {$lonely && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
    }
}
foreach leaf [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaves] {
    set flops [lmap sink [sinks_of $leaf] {$sink getInst}]
    set names [lmap flop $flops {$flop getName}]
    set before [late_arrival [get_pins [lindex $names 0]/CLK]]
    set best $leaf
    set best_gap [expr {abs($before - $target)}]
    set net $leaf
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set buffer [$driver getInst]
        if {[$buffer isDoNotTouch] || ![string match BUF* [[$buffer getMaster] getName]]} break
        set net [[$buffer findITerm A] getNet]
        set upper [driver_of $net]
        if {$upper eq "" || [[$upper getInst] isDoNotTouch]} break
        set arrival [late_arrival [sta_pin $upper]]
        if {abs($arrival - $target) < $best_gap} {
            set best $net
            set best_gap [expr {abs($arrival - $target)}]
        }
    }
    if {$best eq $leaf} {
        puts [format "%s: kept on %s at %.1f ps" [join $names " "] [$leaf getName] $before]
        continue
    }
    # The edit, as the ECO stage makes it.
    foreach flop $flops {
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $best
    }
    set net $leaf
    while {[llength [sinks_of $net]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
    set after [late_arrival [get_pins [lindex $names 0]/CLK]]
    puts $plan [format "spare\t%s\t%s\t%.1f\t%.1f\t%.1f" [join $names ,] [$best getName] $before $after $target]
    puts [format "%s: %.1f ps, to the net %s, %.1f ps after it (mean %.1f ps)" [join $names " "] $before \
        [$best getName] $after $target]
}

# VALID FLOPS
lassign [spread] earliest latest target
set floor [expr {$latest - $skew_aim}]
puts [format "ECO clock scan: with the spares moved, sinks from %.1f to %.1f ps (spread %.1f ps), floor %.1f ps" \
    $earliest $latest [expr {$latest - $earliest}] $floor]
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
        set room [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
        if {$room < $setup_floor} {
            puts [format "%s: a buffer would leave setup %.1f ps, under %.1f ps; stopped" $name $room $setup_floor]
            $pin disconnect
            $pin connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $trial_net
            break
        }
        incr count
        set arrival $delayed
    }
    puts $plan [format "valid\t%s\t%d\t%.1f\t%.1f\t%.1f" $name $count $before $arrival $floor]
    puts [format "%s: %.1f ps, %d buffers, %.1f ps after them (floor %.1f ps)" $name $before $count $arrival $floor]
}
close $plan
lassign [spread] earliest latest target
puts [format "ECO clock scan: planned sinks from %.1f to %.1f ps at SS (spread %.1f ps)" \
    $earliest $latest [expr {$latest - $earliest}]]
