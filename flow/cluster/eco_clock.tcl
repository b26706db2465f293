source flow/cluster/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
open_cluster $out/6_detail_route.odb 1

# CLOCK ECO
# The plan of the clock scan: spare flops moved from their own leaves to a net higher on their
# strip's tree, with the buffers left without load taken out, and chains of delay buffers
# between a fill slice's valid flop and its branch. Every other cell of the routed top is
# locked, so only the new buffers move. The nets rerouted are those that gained or lost a pin.
set delay_cell BUFx2_ASAP7_75t_L
set spares {}
set valids {}
set handle [open $reports/eco_clock_plan.tsv]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        spare {
            lappend spares [lrange $fields 1 end]
        }
        valid {
            if {[lindex $fields 2] > 0} {
                lappend valids [lrange $fields 1 end]
            }
        }
        default {
            error "unread line in the clock plan: $line"
        }
    }
}
close $handle

set report [open $reports/6_eco_clock.txt w]
if {$spares eq "" && $valids eq ""} {
    puts $report "no edit planned"
    close $report
    puts "ECO clock: no edit"
    exit 0
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

global_route -start_incremental
set new_cells {}
set touched_nets {}
set removed 0
foreach entry $spares {
    lassign $entry names target_name before after mean
    set target [$block findNet $target_name]
    if {$target eq "NULL"} {
        error "no net $target_name"
    }
    set leaf ""
    foreach name [split $names ,] {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "no instance $name"
        }
        set pin [$flop findITerm CLK]
        set leaf [$pin getNet]
        $pin disconnect
        $pin connect $target
    }
    lappend touched_nets $target_name
    set net $leaf
    while {[sink_count $net] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "the net [$net getName] has neither load nor driver"
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    lappend touched_nets [$net getName]
    puts $report [format "%-32s to %-40s %.1f ps planned to %.1f ps at SS (mean %.1f ps)" \
        [string map {, " "} $names] $target_name $before $after $mean]
}
foreach entry $valids {
    lassign $entry name count before after floor
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        error "no instance $name"
    }
    set pin [$flop findITerm CLK]
    set feed [$pin getNet]
    lappend touched_nets [$feed getName]
    set region [$flop getRegion]
    set strip [regsub {^u_fill_slice(\d).*} $name {\1}]
    for {set i 0} {$i < $count} {incr i} {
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
        lappend touched_nets [$net getName]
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
if {$new_cells ne ""} {
    set_dont_touch [get_cells [lmap cell $new_cells {$cell getName}]]
}

# ROUTE
# A net that a later edit emptied and took out is gone by now.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_clock_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set faults [check_wiring]
puts [format "ECO clock: %d spare leaves moved, %d buffers taken out, %d delay buffers, %d nets rerouted, router violations %d, wiring faults %d" \
    [llength $spares] $removed [llength $new_cells] [llength $touched_nets] $violations $faults]
if {$violations > 0 || $faults > 0} {
    save_stage 6_eco_clock_failed
    error "$violations router violations and $faults wiring faults are left"
}
save_stage 6_detail_route
