source flow/cluster/corners.tcl
open_cluster $out/3_cts.odb 1
set slow [sta::find_scene slow]

# PORT REGISTER BRANCHES AT 1.0 GHZ
# On the 2.0 strip trees the write-back registers came up to 71 ps after the mean of the port
# registers, over the clocks check's bound of 5% of the period (50 ps), since the trees of
# some strips ran six levels deep. A write-back slice whose registers stand more than 25 ps
# after the mean of the bus slice registers gets a branch of its own from the strip's feed
# for its clock gate, as the fill slices have. The valid and taken flops of every slice,
# which drive wb_valid and came last on the strip trees, get a branch of their own, delayed
# to the mean. Every move pulls the mean earlier, and with it the budgets of the outputs:
# making the fill branches faster as well, or moving every write-back slice, left the
# partitions' fill_ready outputs 26 to 42 ps short on the global routes.
proc group_arrivals {} {
    set groups {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![regexp {^u_(fill|wb)_slice(\d)\.} $name -> kind strip]} continue
        set arrival [pin_clock_arrival $pin $::slow]
        if {$arrival ne ""} {
            dict lappend groups $kind$strip $arrival
        }
    }
    return $groups
}

proc group_means {} {
    set groups [group_arrivals]
    set line {}
    foreach group [lsort [dict keys $groups]] {
        set arrivals [dict get $groups $group]
        lappend line [format "%s %.1f" $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    return [join $line ", "]
}

estimate_parasitics -placement
puts "Bus slice registers at SS before: [group_means]"

# WRITE-BACK BRANCHES
join_regions
detailed_placement
estimate_parasitics -placement
set groups [group_arrivals]
set all {}
dict for {group arrivals} $groups {
    lappend all {*}$arrivals
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
proc wb_branch {name pins feed location} {
    set branch [odb::dbInst_create $::block $::branch_master $name]
    set branch_net [odb::dbNet_create $::block ${name}_net]
    $branch_net setSigType CLOCK
    foreach pin $pins {
        $pin disconnect
        $pin connect $branch_net
    }
    [$branch findITerm Y] connect $branch_net
    [$branch findITerm A] connect $feed
    $branch setLocation {*}$location
    $branch setPlacementStatus PLACED
    return $branch
}
set valid_pins {}
set port_branched {}
for {set strip 0} {$strip < 8} {incr strip} {
    set arrivals [dict get $groups wb$strip]
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    set feed [[[$block findInst clk_fill_port$strip] findITerm A] getNet]
    set gate [$block findInst u_wb_slice$strip.u_cg_beat.u_icg]
    set pins {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_wb_slice$strip\\.(valid_q|wb_taken)" [$inst getName]]} {
            lappend pins [$inst findITerm CLK]
        }
    }
    set valid_branch($strip) [wb_branch clk_wb_valid$strip $pins $feed [[[lindex $pins 0] getInst] getLocation]]
    dict set valid_pins $strip $pins
    if {$late > 25.0} {
        set port_branch($strip) [wb_branch clk_wb_port$strip [list [$gate findITerm CLK]] $feed [$gate getLocation]]
        lappend port_branched $strip
    }
    puts [format "wb%d: registers %.1f ps after the mean of %.1f ps, clock gate %s" $strip $late $mean \
        [expr {$late > 25.0 ? "on a branch" : "on the strip tree"}]]
}
join_regions
detailed_placement

# The valid and taken flops sit alone on their branch, far ahead of the mean: delay buffers
# go before the branch, one at a time, until they are within 10 ps of it. A write-back slice
# on a branch of its own lands ahead of the mean as well, and with several slices moved the
# mean follows them and leaves the fill registers late, so each such branch is delayed the
# same way.
set delay_cell BUFx2_ASAP7_75t_L
for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set added 0
    set groups [group_arrivals]
    foreach strip $port_branched {
        set arrivals [dict get $groups wb$strip]
        if {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < 10.0} continue
        set branch $port_branch($strip)
        lassign [$branch getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$branch getName]/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_delay_wb_port$strip -net_name clk_delay_wb_port$strip
        incr added
    }
    for {set strip 0} {$strip < 8} {incr strip} {
        set pin [lindex [dict get $valid_pins $strip] 0]
        set arrival [pin_clock_arrival [get_pins [[$pin getInst] getName]/CLK] $slow]
        if {$arrival eq "" || $mean - $arrival < 10.0} continue
        set branch $valid_branch($strip)
        lassign [$branch getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$branch getName]/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_delay_wb_valid$strip -net_name clk_delay_wb_valid$strip
        incr added
    }
    if {!$added} break
    join_regions
    detailed_placement
}
set_dont_touch [get_cells {clk_wb_* clk_delay_wb_valid* clk_delay_wb_port*}]
for {set strip 0} {$strip < 8} {incr strip} {
    set pin [lindex [dict get $valid_pins $strip] 0]
    puts [format "wb%d valid and taken flops at %.1f ps" $strip \
        [pin_clock_arrival [get_pins [[$pin getInst] getName]/CLK] $slow]]
}
join_regions
detailed_placement
check_placement

estimate_parasitics -placement
puts "Bus slice registers at SS after: [group_means]"
save_stage 3_cts
