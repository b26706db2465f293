source flow/cluster/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
open_cluster $out/6_detail_route.odb 1

# CLOCK ECO
# The plan of the clock scan: a chain of delay buffers between a fill slice's valid flop and
# its branch. Every other cell of the routed top is locked, so only the new buffers move, and
# the only nets rerouted are each flop's clock net and the chain's own.
set delay_cell BUFx2_ASAP7_75t_L
set plan {}
set handle [open $reports/eco_clock_plan.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name count before after floor
    if {$count > 0} {
        lappend plan [list $name $count $before $after $floor]
    }
}
close $handle

set report [open $reports/6_eco_clock.txt w]
if {$plan eq ""} {
    puts $report "no valid flop before the floor: no edit"
    close $report
    puts "ECO clock: no edit"
    exit 0
}

global_route -start_incremental
set new_cells {}
set touched_nets {}
foreach entry $plan {
    lassign $entry name count before after floor
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        error "no instance $name"
    }
    set pin [$flop findITerm CLK]
    set feed [$pin getNet]
    lappend touched_nets $feed
    set region [$flop getRegion]
    for {set i 0} {$i < $count} {incr i} {
        set strip [regsub {^u_fill_slice(\d).*} $name {\1}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] eco_clock_valid${strip}_$i]
        set net [odb::dbNet_create $block eco_clock_valid${strip}_${i}_net]
        $net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        if {$region ne "NULL"} {
            $region addInst $buffer
        }
        lappend new_cells $buffer
        lappend touched_nets $net
        set feed $net
    }
    puts $report [format "%-40s %d x %s, %.1f ps planned to %.1f ps at SS (floor %.1f ps)" \
        $name $count $delay_cell $before $after $floor]
}
close $report

# LEGALIZATION
set start_places {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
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
    error "$moved cells of the routed top moved in the clock ECO's legalization"
}
set_dont_touch [get_cells [lmap cell $new_cells {$cell getName}]]

# ROUTE
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_clock_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set faults [check_wiring]
puts [format "ECO clock: %d delay buffers, %d nets rerouted, router violations %d, wiring faults %d" \
    [llength $new_cells] [llength [lsort -unique $touched_nets]] $violations $faults]
if {$violations > 0 || $faults > 0} {
    save_stage 6_eco_clock_failed
    error "$violations router violations and $faults wiring faults are left"
}
save_stage 6_detail_route
