# SPARE CELLS
# Groups of spare gates for later metal-only fixes, each beside an anchor flop of the design.
# Half of the groups follow the flops of the named classes, where a fix is most likely, and the
# rest spread over the core in a grid of bins. A group's cells are placed on its anchor and
# legalized by the next detailed placement. Gate inputs and the flop's D, SI and SE are held low
# by the group's tie cell, and every gate and tie is dont_touch. The flop takes the clock port of
# its anchor, so that the tree builder puts it on a leaf of its neighbourhood. It stays out of
# the scan chains.
# Needs spare_groups, spare_focus (class name, then flop name patterns) and spare_bins (x y).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spare_kinds {
    inv0 INVx2_ASAP7_75t_L
    inv1 INVx2_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L
    nor1 NOR2x1_ASAP7_75t_L
    aoi AOI22x1_ASAP7_75t_L
    oai OAI22x1_ASAP7_75t_L
    buf BUFx4_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# The clock port behind a clock pin, through clock gates and buffers.
proc spare_clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ANCHORS
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^S?DFF|^SDF} $master] && ![string match spare_* [$inst getName]]} {
        lappend flops $inst
    }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

set focus_count [expr {$spare_groups / 2}]
set classes [expr {[llength $spare_focus] / 2}]
set anchors {}
set class_index 0
foreach {class patterns} $spare_focus {
    set members {}
    foreach inst $flops {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    set share [expr {$focus_count / $classes + ($class_index < $focus_count % $classes ? 1 : 0)}]
    if {[llength $members] < $share} {
        error "spare class $class has [llength $members] flops for $share groups"
    }
    for {set i 0} {$i < $share} {incr i} {
        set pick [expr {int(($i + 0.5) * [llength $members] / $share)}]
        lappend anchors [list $class [lindex $members $pick]]
    }
    incr class_index
}

# Bins of the core, row by row: the flop nearest each bin's centre, while groups are left.
set core [$block getCoreArea]
lassign $spare_bins bins_x bins_y
set bin_width [expr {double([$core dx]) / $bins_x}]
set bin_height [expr {double([$core dy]) / $bins_y}]
set spread_count [expr {$spare_groups - [llength $anchors]}]
set bin_anchors {}
for {set row 0} {$row < $bins_y} {incr row} {
    for {set column 0} {$column < $bins_x} {incr column} {
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $bin_width}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $bin_height}]
        set best ""
        set best_distance inf
        foreach inst $flops {
            lassign [$inst getLocation] x y
            if {abs($x - $centre_x) > $bin_width / 2 || abs($y - $centre_y) > $bin_height / 2} continue
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            lappend bin_anchors $best
        }
    }
}
if {[llength $bin_anchors] < $spread_count} {
    error "only [llength $bin_anchors] bins hold flops for $spread_count spread groups"
}
for {set i 0} {$i < $spread_count} {incr i} {
    set pick [expr {int(($i + 0.5) * [llength $bin_anchors] / $spread_count)}]
    lappend anchors [list spread [lindex $bin_anchors $pick]]
}

# GROUPS
set spare_list {}
set group 0
foreach entry $anchors {
    lassign $entry class anchor
    lassign [$anchor getLocation] x y
    set region [$anchor getRegion]
    set clock_port [spare_clock_port [[$anchor findITerm CLK] getNet]]
    if {$clock_port eq ""} {
        error "no clock port behind [$anchor getName]"
    }
    set prefix [format "spare_g%02d" $group]

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    foreach {kind master} $spare_kinds {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "flop" && $pin eq "CLK"} {
                set clock_net [[$block findBTerm $clock_port] getNet]
                $iterm connect $clock_net
            } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                $iterm connect $tie_net
            }
        }
        if {$kind eq "flop" && [[$inst findITerm CLK] getNet] eq "NULL"} {
            error "${prefix}_flop has no clock"
        }
        if {$kind eq "flop"} {
            # Scripts that walk the flops expect a net on QN.
            [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_q]
        }
        lappend cells $inst
    }

    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$region ne "NULL"} {
            $region addInst $inst
        }
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        lappend spare_list [list [$inst getName] [[$inst getMaster] getName] $class]
    }
    $tie_net setDoNotTouch 1
    puts [format "Spare group %s (%s) at %.2f %.2f by %s, clock %s" $prefix $class \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$anchor getName] $clock_port]
    incr group
}
puts "Spare cells: [llength $spare_list] in $group groups"

# The spares' supply pins join the rails by the design's global connection rules.
global_connect
