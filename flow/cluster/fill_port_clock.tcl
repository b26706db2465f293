source flow/cluster/corners.tcl
open_cluster $out/3_cts.odb 1
set slow [sta::find_scene slow]

# FILL PORT BRANCHES AT 1.0 GHZ
# The tree balances each fill slice's port registers to 55 ps ahead of the strip flops by
# delaying the early ones only. In the 2.0 layout every slice's registers came late instead, 17
# to 53 ps at SS, and their inputs missed hold at FF: the builder put a buffer of fanout one
# below each slice's clock gate, and the branch buffers drive up to 80 ps of wire. Each such
# buffer is taken out, and each branch buffer is made the largest of the tree's buffers.
proc group_arrival {strip} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells "u_fill_slice$strip.part_data*"] -filter "name == CLK"] {
        set arrival [pin_clock_arrival $pin $::slow]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

estimate_parasitics -placement
for {set strip 0} {$strip < 8} {incr strip} {
    set before($strip) [group_arrival $strip]
}

set single {}
for {set strip 0} {$strip < 8} {incr strip} {
    set gate [$block findInst u_fill_slice$strip.u_cg_beat.u_icg]
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match clkbuf_* [[lindex $loads 0] getName]]} {
        lappend single [[lindex $loads 0] getName]
    }
}
puts "Single-fanout buffers under the fill clock gates taken out: [llength $single]"
if {[llength $single]} {
    remove_buffers {*}$single
}

set large [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
for {set strip 0} {$strip < 8} {incr strip} {
    set branch [$block findInst clk_fill_port$strip]
    $branch setDoNotTouch 0
    $branch swapMaster $large
    $branch setDoNotTouch 1
}
join_regions
detailed_placement
check_placement

estimate_parasitics -placement
for {set strip 0} {$strip < 8} {incr strip} {
    puts [format "fill_port%d registers at %.1f ps at SS, were %.1f ps" $strip [group_arrival $strip] $before($strip)]
}
save_stage 3_cts
