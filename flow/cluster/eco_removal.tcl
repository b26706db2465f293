source flow/cluster/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
open_cluster $out/6_detail_route.odb 1

# REMOVAL IN SHIFT
# Each asynchronous pin that the shift scan found within 10 ps of a removal miss at SS gets a
# delay cell ahead of it, the smallest that brings it to 10 ps: HB1 28 ps at SS, HB2 43 ps, HB3
# 58 ps, HB4 78 ps. The pins are the reset synchronizers' clears, whose functional paths are
# bounded by one core period and keep hundreds of ps.
set target 10.0
set cells {HB1xp67_ASAP7_75t_L 28.0 HB2xp67_ASAP7_75t_L 43.0 HB3xp67_ASAP7_75t_L 58.0 HB4xp67_ASAP7_75t_L 78.0}
set plan {}
set handle [open $reports/eco_scan_removal.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] pin slack
    set choice ""
    foreach {cell slow} $cells {
        if {$slack + $slow >= $target} {
            set choice $cell
            break
        }
    }
    if {$choice eq ""} {
        error "no delay cell brings $pin from $slack ps to $target ps"
    }
    lappend plan [list $pin $choice $slack]
}
close $handle
if {![llength $plan]} {
    puts "ECO removal: 0 delay cells"
    exit
}

# EDITS
global_route -start_incremental
set edits {}
set touched_nets {}
set index 0
foreach entry $plan {
    lassign $entry pin cell slack
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
    set flop [$block findInst $inst_name]
    if {$flop eq "NULL"} {
        error "no instance $inst_name for $pin"
    }
    set clear_pin [$flop findITerm $pin_name]
    set old_net [$clear_pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_removal_$index]
    set new_net [odb::dbNet_create $block eco_removal_${index}_net]
    $clear_pin disconnect
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    $clear_pin connect $new_net
    set region [$flop getRegion]
    if {$region ne "NULL"} {
        $region addInst $buffer
    }
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    lappend edits $buffer
    lappend touched_nets $old_net $new_net
    incr index
}

# LEGALIZATION
# Every other cell stays where it is.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $edits $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ROUTE
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_removal_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set faults [check_wiring]
set report [open $reports/6_eco_removal.txt w]
foreach entry $plan {
    puts $report [format "%-60s %-22s removal %6.1f ps" {*}$entry]
}
close $report
puts [format "ECO removal: %d delay cells, %d nets rerouted, router violations %d, wiring faults %d" \
    [llength $edits] [llength [lsort -unique $touched_nets]] $violations $faults]
if {$violations > 0 || $faults > 0} {
    save_stage 6_eco_removal_failed
    error "$violations router violations and $faults wiring faults are left"
}
save_stage 6_detail_route
