source flow/cluster/corners.tcl
open_cluster $out/3_cts.odb 1

# SCAN CHAIN TAILS
# The top's scan outputs stand on the west edge, and one of its own chains may end on a flop
# 400 um away.
# At 1.0 GHz placement repair strings more than eight buffers along such a tail, deeper than
# the link search after the tree looks. Each tail's buffers, from the port's own buffer back to
# the chain's last flop, are taken out here, and the repair after the reorder buffers the
# tail again.
set tail_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set found {}
    set partition_chain 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "[$bterm getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            break
        }
        if {[[$driver getMaster] isBlock]} {
            set partition_chain 1
            break
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "[$bterm getName] reaches [$driver getName] ($master) before a scan flop"
        }
        if {![regexp {^output\d+$} [$driver getName]]} {
            lappend found [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$depth == 64} {
        error "[$bterm getName] reaches no scan flop"
    }
    if {!$partition_chain} {
        lappend tail_buffers {*}$found
    }
}
puts "Buffers on scan chain tails taken out: [llength $tail_buffers]"
if {[llength $tail_buffers]} {
    remove_buffers {*}$tail_buffers
}
join_regions
save_stage 3_cts
