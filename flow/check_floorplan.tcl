source flow/common/platform.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {name ok detail} {
    puts "CHECK [expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set used 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        incr cell_count
    }
}
set utilization [expr {100.0 * $used / $core_area}]
check utilization [expr {$utilization >= 49.0 && $utilization <= 57.0}] \
    [format "%.1f%% of the core by cells, taps and SRAMs (target 53%%, 49 to 57 accepted)" $utilization]
set aspect [expr {$core_height / $core_width}]
check outline [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
    [format "core %.2f x %.2f um, height over width %.2f (1.8 to 2.2)" $core_width $core_height $aspect]

# SRAMS
# West SRAMs are mirrored with their pins to the east, east SRAMs stand in R0 with their pins to
# the west, and each column holds two SRAMs of each half (the first four names are half 0).
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
check sram_count [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"

set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set column_halves {west {} east {}}
set faults {}
foreach name $srams {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set side [expr {[$box xMax] < $core_middle ? "west" : "east"}]
    set orient [$inst getOrient]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set box_middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set facing [expr {$pin_x > $box_middle ? "east" : "west"}]
    dict lappend column_halves $side [expr {[lsearch -exact $srams $name] / 4}]
    if {$side eq "west" && ($orient ne "MY" || $facing ne "east" || [$box xMin] != [$core xMin])} {
        lappend faults "$name $orient, pins to the $facing"
    }
    if {$side eq "east" && ($orient ne "R0" || $facing ne "west" || [$box xMax] != [$core xMax])} {
        lappend faults "$name $orient, pins to the $facing"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name [$inst getPlacementStatus]"
    }
}
check sram_orientation [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults {; }] : "west column MY and east column R0, at the core edges, pins toward the centre"}]
set balanced 1
foreach side {west east} {
    set halves [lsort [dict get $column_halves $side]]
    if {$halves ne {0 0 1 1}} {
        set balanced 0
    }
}
check sram_halves $balanced "halves west {[lsort [dict get $column_halves west]]}, east {[lsort [dict get $column_halves east]]}"

# KEEP-OUTS
# No row, and no cell, may come within the halo of an SRAM.
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set intrusions {}
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    set keep_out [list [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
        [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]
    lassign $keep_out x0 y0 x1 y1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            lappend intrusions "row [$row getName] at $name"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            lappend intrusions "cell [$inst getName] at $name"
        }
    }
}
check keep_outs [expr {![llength $intrusions]}] \
    [expr {[llength $intrusions] ? "[llength $intrusions] intrusions, such as [lindex $intrusions 0]" : "no row or cell within 1.08 um beside or 0.54 um above and below an SRAM"}]

# PINS
# Fill and write-back pins on the north edge, all others on the south edge within its middle
# half, all on M5 (or M3).
set die [$block getDieArea]
set die_width [$die dx]
set misplaced {}
set counts {north 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set north [expr {[regexp {^(fill_|wb_)} $name] && $name ni {fill_error wb_taken}}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$layer ni {M5 M3}} {
                lappend misplaced "$name on $layer"
            }
            if {$north && [$box yMax] != [$die yMax]} {
                lappend misplaced "$name off the north edge"
            }
            if {!$north && ([$box yMin] != [$die yMin] || $x < $die_width / 4 || $x > 3 * $die_width / 4)} {
                lappend misplaced "$name off the middle of the south edge"
            }
        }
    }
    dict incr counts [expr {$north ? "north" : "south"}]
}
check pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] faults, such as [lrange $misplaced 0 2]" : "[dict get $counts north] north, [dict get $counts south] south, on M5"}]

# ROUTING LAYERS
# The flow routes on M2 to M6, and no pin or supply wire of the partition lies above M6.
set top_level [[[[ord::get_db] getTech] findLayer M6] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "pin [$bterm getName]"
            }
        }
    }
}
check routing_layers [expr {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M6" && ![llength $above]}] \
    "flow routes $min_routing_layer to $max_routing_layer, [llength $above] shapes above M6"

# SCAN CHAINS
# Traced from each scan_in through buffers: chains 0 to 6 on core_clk, balanced and at most
# 2,000 flops, chain 7 on ring_clk, every scan flop on one chain, none a synchronizer's first stage.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} {
            return ""
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# The scan inputs and the scan_out ports that a net reaches through buffers.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}

set chained [dict create]
set chain_faults {}
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set expected_clock [expr {$chain < 7 ? "core_clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain branches or stops after $length flops ($loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match scan_out* $load]} {
            set end $load
            break
        }
        set name [$load getName]
        if {[dict exists $chained $name]} {
            lappend chain_faults "chain $chain loops at $name"
            break
        }
        dict set chained $name $chain
        if {[string match {*stage0_q*} $name]} {
            lappend chain_faults "chain $chain holds the synchronizer first stage $name"
        }
        dict set clocks [clock_port [[$load findITerm CLK] getNet]] 1
        incr length
        set net [[$load findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $end"
    }
    if {[dict keys $clocks] ne [list $expected_clock]} {
        lappend chain_faults "chain $chain is clocked by [dict keys $clocks]"
    }
    if {$length > 2000 || $length == 0} {
        lappend chain_faults "chain $chain has $length flops"
    }
    if {$chain < 7} {
        lappend core_lengths $length
    }
    puts [format "Scan chain %d on %s: %d flops" $chain [join [dict keys $clocks] ,] $length]
}
# Spare flops (release 2.0) stay off the chains by design, with SI and SE tied: they are
# counted apart, and every other scan flop must be on a chain.
set unchained 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr unchained
        }
    }
}
if {$unchained} {
    lappend chain_faults "$unchained scan flops on no chain"
}
puts "Spare scan flops off the chains: $spare_flops"

set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} {
    lappend chain_faults "core_clk chains differ by $spread flops"
}
check scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {; }] : "8 chains, [dict size $chained] flops, core_clk chains within one flop of each other"}]

# VERDICT
if {$failures} {
    puts "FAIL $failures floorplan and scan checks failed"
    exit 1
}
puts "PASS floorplan and scan checks"
