source flow/cluster/corners.tcl
open_cluster $out/3_cts.odb 1
set slow [sta::find_scene slow]

# SPARE FLOP CLOCKS
# The top's spare flops by the fill and write-back slices stand among registers that are all
# behind clock gates, so the tree builder gave them leaves of their own at the ends of the strip
# trees. Routed, those came up to 445 ps at SS, 17 ps after the latest design flop and 112 ps
# after the earliest, over the clock tree check's skew limit of 100 ps. A leaf that drives only
# spare flops is therefore taken out, and its flops hang on the net of the tree above it whose
# arrival at SS lies nearest the mean of the top's other core_clk flops. Buffers left with no
# load go with it. Taps, trunk and branch buffers (dont_touch) are never taken, and clock gates
# end the walk, so a spare flop stays free-running and on the tree of its own strip.
estimate_parasitics -placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_sinks {net} {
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

# TARGET
set others {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    set arrival [pin_clock_arrival $pin $slow]
    if {$arrival ne ""} {
        lappend others $arrival
    }
}
set target [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
puts [format "Top core_clk flops other than spares at SS: %d, %.1f to %.1f ps, mean %.1f ps" [llength $others] \
    [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] $target]

# LONELY LEAVES
set leaves {}
foreach inst [$block getInsts] {
    if {![string match spare_g*_flop [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set lonely 1
    foreach sink [clock_sinks $net] {
        if {![string match spare_g*_flop [[$sink getInst] getName]]} {
            set lonely 0
        }
    }
    if {$lonely && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
    }
}

set moved 0
set removed 0
set report [open $reports/3_spare_clocks.txt w]
foreach leaf $leaves {
    set flops [lmap sink [clock_sinks $leaf] {$sink getInst}]
    set names [lmap flop $flops {$flop getName}]
    set before [pin_clock_arrival [get_pins [lindex $names 0]/CLK] $slow]

    # Candidates: the leaf itself, then each net above it that a plain buffer drives.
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
        set arrival [pin_clock_arrival [sta_pin $upper] $slow]
        if {$arrival eq ""} break
        if {abs($arrival - $target) < $best_gap} {
            set best $net
            set best_gap [expr {abs($arrival - $target)}]
        }
    }
    if {$best eq $leaf} {
        puts $report [format "%-40s kept on %s at %.1f ps" [join $names " "] [$leaf getName] $before]
        continue
    }
    foreach flop $flops {
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $best
        incr moved
    }
    # Buffers with no load left, from the old leaf upwards.
    set net $leaf
    while {[llength [clock_sinks $net]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    puts $report [format "%-40s from %.1f ps to the net %s" [join $names " "] $before [$best getName]]
}

join_regions
detailed_placement
check_placement
estimate_parasitics -placement
set spares {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_g*_flop $name]} {
        set arrival [pin_clock_arrival $pin $slow]
        if {$arrival ne ""} {
            lappend spares $arrival
            puts $report [format "%-16s %.1f ps at SS" $name $arrival]
        }
    }
}
close $report
puts [format "Spare flops: %d lonely leaves, %d flops moved up their trees, %d buffers taken out; spares now %.1f to %.1f ps at SS against a mean of %.1f ps" \
    [llength $leaves] $moved $removed [tcl::mathfunc::min {*}$spares] [tcl::mathfunc::max {*}$spares] $target]
save_stage 3_cts
