source flow/cluster/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
open_cluster $out/6_detail_route.odb 1
save_stage 6_0_routed

# HOLD AT THE PORT INPUTS
# The last hold misses at FF, behind the fill and write-back ready inputs, get a delay cell
# ahead of their register's D pin on the routed database. The cells' delays at a D pin's load,
# from the libraries: HB1 13 ps at FF and 28 ps at SS, HB2 20 and 43 ps. A register takes the
# smallest cell that brings its hold to the target while its setup keeps the floor; one whose
# setup cannot pay for it is left and listed.
set hold_target 4.0
set setup_floor 4.0
set cells {HB1xp67_ASAP7_75t_L 13.0 28.0 HB2xp67_ASAP7_75t_L 20.0 43.0}

proc read_slacks {file} {
    set slacks [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] pin slack
        dict set slacks $pin $slack
    }
    close $handle
    return $slacks
}
set hold [read_slacks $reports/eco_scan_FF.tsv]
set setup [read_slacks $reports/eco_scan_SS.tsv]

set plan {}
set left {}
dict for {pin slack} $hold {
    if {$slack >= $hold_target} continue
    if {![dict exists $setup $pin]} {
        error "no setup slack at SS for $pin"
    }
    set room [dict get $setup $pin]
    set choice ""
    foreach {cell fast slow} $cells {
        if {$slack + $fast >= $hold_target && $room - $slow >= $setup_floor} {
            set choice $cell
            break
        }
    }
    if {$choice eq ""} {
        lappend left [list $pin $slack $room]
    } else {
        lappend plan [list $pin $choice $slack $room]
    }
}

# EDITS
# Opened ahead of the edits, so that the global router sees which nets they change.
global_route -start_incremental
set eco_cells {}
set touched_nets {}
set report [open $reports/6_eco_hold.txt w]
set index 0
foreach entry $plan {
    lassign $entry pin cell slack room
    lassign [split $pin /] inst_name pin_name
    set flop [$block findInst $inst_name]
    set d_pin [$flop findITerm $pin_name]
    set old_net [$d_pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_hold_$index]
    set new_net [odb::dbNet_create $block eco_hold_${index}_net]
    $d_pin disconnect
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    $d_pin connect $new_net
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set region [$flop getRegion]
    if {$region ne "NULL"} {
        $region addInst $buffer
    }
    lappend eco_cells $buffer
    lappend touched_nets $old_net $new_net
    puts $report [format "%-60s %-22s hold %6.1f ps, setup %6.1f ps" $pin $cell $slack $room]
    incr index
}
foreach entry $left {
    puts $report [format "%-60s left                   hold %6.1f ps, setup %6.1f ps" {*}$entry]
}
close $report

# LEGALIZATION
# Every cell of the routed top is locked, so only the delay cells move.
set start_places {}
foreach inst [$block getInsts] {
    if {$inst ni $eco_cells} {
        dict set start_places $inst [list [$inst getLocation] [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
global_connect
detailed_placement
dict for {inst place} $start_places {
    $inst setPlacementStatus [lindex $place 1]
}
check_placement
set moved 0
dict for {inst place} $start_places {
    if {[$inst getLocation] ne [lindex $place 0]} {
        incr moved
    }
}
if {$moved > 0} {
    error "$moved cells of the routed top moved in the ECO's legalization"
}

# ROUTE
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set faults [check_wiring]
puts [format "ECO hold: %d delay cells, %d registers left, %d nets rerouted, router violations %d, wiring faults %d" \
    [llength $eco_cells] [llength $left] [llength [lsort -unique $touched_nets]] $violations $faults]
if {$violations > 0 || $faults > 0} {
    save_stage 6_eco_hold_failed
    error "$violations router violations and $faults wiring faults are left"
}
save_stage 6_detail_route
