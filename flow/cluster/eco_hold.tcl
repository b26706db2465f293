source flow/cluster/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
open_cluster $out/6_detail_route.odb 1
save_stage 6_0_routed

# HOLD
# The last hold misses at FF, most of them behind the fill inputs, get a delay cell ahead of
# their register's D pin, or of an output port's buffer, on the routed database. The cells' delays at a D pin's load, from
# the libraries and the first ECO: HB1 11 ps at FF and 28 ps at SS, HB2 18 and 43 ps, HB3
# 25 and 58 ps, HB4 32 and 78 ps. A register takes the smallest cell that brings its hold to
# the target while its setup keeps the floor; one whose setup cannot pay for it is left and
# listed. These one-corner sessions read the fill inputs' hold up to 6 ps better than
# sign-off, whose reference register differs, hence the target of 10 ps.
set hold_target 10.0
set setup_floor 4.0
set cells {HB1xp67_ASAP7_75t_L 11.0 28.0 HB2xp67_ASAP7_75t_L 18.0 43.0 HB3xp67_ASAP7_75t_L 25.0 58.0 \
    HB4xp67_ASAP7_75t_L 32.0 78.0}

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

# SETUP
# The LVT cells that the SS scan found on paths within 5 ps of a setup miss become their SLVT
# twins, which have the same footprint, so that no cell moves and no wire changes.
set swapped 0
set handle [open $reports/eco_setup_SS.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
    if {$inst eq "NULL" || $twin eq "NULL" || [$inst isDoNotTouch]} continue
    $inst swapMaster $twin
    incr swapped
}
close $handle
puts "ECO setup: $swapped cells made SLVT"

# EDITS
# Opened ahead of the edits, so that the global router sees which nets they change. The most
# negative registers come first.
global_route -start_incremental
set plan [lsort -real -index 2 $plan]
set edits {}
set index 0
foreach entry $plan {
    lassign $entry pin cell slack room
    if {[string first / $pin] < 0} {
        # An output port: the cell goes before the port's own buffer.
        set flop ""
        foreach iterm [[[$block findBTerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set flop [$iterm getInst]
            }
        }
        if {$flop eq ""} {
            error "no driver for the port $pin"
        }
        set d_pin [$flop findITerm A]
    } else {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
        set flop [$block findInst $inst_name]
        if {$flop eq "NULL"} {
            error "no instance $inst_name for $pin"
        }
        set d_pin [$flop findITerm $pin_name]
    }
    set old_net [$d_pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_hold_$index]
    set new_net [odb::dbNet_create $block eco_hold_${index}_net]
    $d_pin disconnect
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    $d_pin connect $new_net
    set region [$flop getRegion]
    if {$region ne "NULL"} {
        $region addInst $buffer
    }
    lappend edits [list $entry $buffer $d_pin $old_net $new_net [$flop getLocation]]
    incr index
}

# LEGALIZATION
# Every cell of the routed top is locked, so only the delay cells move. Where a strip has no
# room left, the cells of registers that already meet hold are taken back, the least needed
# first, and listed.
set eco_set [dict create]
foreach edit $edits {
    dict set eco_set [lindex $edit 1] 1
}
set start_places {}
foreach inst [$block getInsts] {
    if {![dict exists $eco_set $inst]} {
        dict set start_places $inst [list [$inst getLocation] [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
global_connect
set dropped {}
for {set attempt 0} {1} {incr attempt} {
    foreach edit $edits {
        [lindex $edit 1] setLocation {*}[lindex $edit 5]
        [lindex $edit 1] setPlacementStatus PLACED
    }
    if {![catch {detailed_placement} message]} {
        break
    }
    set optional 0
    foreach edit $edits {
        incr optional [expr {[lindex $edit 0 2] >= 0}]
    }
    if {$optional == 0 || $attempt == 10} {
        error "delay cells find no room: $message"
    }
    set drop [expr {max(1, [llength $edits] / 10)}]
    set drop [expr {min($drop, $optional)}]
    for {set i 0} {$i < $drop} {incr i} {
        lassign [lindex $edits end] entry buffer d_pin old_net new_net
        $d_pin disconnect
        $d_pin connect $old_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        lappend dropped $entry
        set edits [lrange $edits 0 end-1]
    }
    puts "ECO hold: legalization failed, $drop cells taken back"
}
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

set eco_cells {}
set touched_nets {}
set report [open $reports/6_eco_hold.txt w]
foreach edit $edits {
    lassign $edit entry buffer d_pin old_net new_net
    lappend eco_cells $buffer
    lappend touched_nets $old_net $new_net
    puts $report [format "%-60s %-22s hold %6.1f ps, setup %6.1f ps" {*}$entry]
}
foreach entry $dropped {
    lassign $entry pin cell slack room
    puts $report [format "%-60s no room                hold %6.1f ps, setup %6.1f ps" $pin $slack $room]
}
foreach entry $left {
    puts $report [format "%-60s left                   hold %6.1f ps, setup %6.1f ps" {*}$entry]
}
close $report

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
puts [format "ECO hold: %d delay cells, %d taken back for want of room, %d registers left, %d nets rerouted, router violations %d, wiring faults %d" \
    [llength $eco_cells] [llength $dropped] [llength $left] [llength [lsort -unique $touched_nets]] $violations $faults]
if {$violations > 0 || $faults > 0} {
    save_stage 6_eco_hold_failed
    error "$violations router violations and $faults wiring faults are left"
}
save_stage 6_detail_route
