source flow/cluster/design.tcl

read_db $out/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRIP MEMBERSHIP, SPINE REGISTERS HELD
# The floorplan lets a cell join a strip when its small nets touch that strip alone, and counts
# the spine's named registers among such cells. In the 2.0 netlist two NOR gates join
# u_wb_slice0.valid_q to the status queue's entry_valid[0], and the status, command and step
# logic followed them into strip 0, which overflowed. Here every named register outside the bus
# slices stays in the spine and counts as a side of its own, so a gate between a slice and the
# spine logic stays in the spine.
set slice_pattern {^u_(?:fill|wb)_slice([0-7])[./]}
set small_net 16
set spine_region [$block findRegion spine]
for {set index 0} {$index < 8} {incr index} {
    set strip_region($index) [$block findRegion strip$index]
}

proc bus_pin {iterm index} {
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set centre_y [[[$iterm getInst] getBBox] yCenter]
    return [expr {$index < 4 ? $pin_y > $centre_y : $pin_y < $centre_y}]
}

# A copy of the synchronized reset from the pipeline reaches cells of every region, so its net
# ties no cell to the spine. Otherwise a slice's clock gate enable that takes one stays in the
# spine, and the slice's port paths cross the die twice. The same holds for a reset port
# through buffers and inverters: the fill ready gates share one inverted core_rst_n net, and
# once its inverter had joined strip 0 with the first gate, the other seven stayed in the
# spine, 200 um from their partitions' pins and ports.
proc reset_copy {net} {
    for {set level 0} {$level < 8} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^(?:core|ring)_rst_n$} [$bterm getName]]} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[regexp {^u_(?:core|ring)_rst_pipe\.} [$inst getName]]} {
            return 1
        }
        if {![regexp {^(?:INV|BUF)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return 0
        }
    }
    return 0
}

proc neighbour_sides {inst} {
    set sides {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $::small_net} continue
        if {[reset_copy $net]} continue
        foreach bterm [$net getBTerms] {
            if {[regexp {^(?:fill|wb)([0-7])_} [$bterm getName] -> index]} {
                dict set sides $index 1
            }
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[regexp {^u_part([0-7])$} [$neighbour getName] -> index]} {
                if {[bus_pin $other $index]} {
                    dict set sides $index 1
                }
            } elseif {[info exists ::strip_of($neighbour)]} {
                dict set sides $::strip_of($neighbour) 1
            } elseif {[info exists ::held($neighbour)]} {
                dict set sides spine 1
            }
        }
    }
    return [dict keys $sides]
}

set open_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] eq "NULL"} continue
    set region [[$inst getRegion] getName]
    if {![string match strip* $region] && $region ne "spine"} continue
    if {[regexp $slice_pattern [$inst getName] -> index]} {
        set strip_of($inst) $index
    } elseif {[regexp {^u_[a-z_]+[0-9]*\.} [$inst getName]] || [regexp {^[a-z_]+_q\[} [$inst getName]]} {
        set held($inst) 1
    } else {
        lappend open_cells $inst
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    set still_open {}
    foreach inst $open_cells {
        set sides [neighbour_sides $inst]
        if {[llength $sides] == 1 && [lindex $sides 0] ne "spine"} {
            set strip_of($inst) [lindex $sides 0]
        } else {
            lappend still_open $inst
        }
    }
    if {[llength $still_open] == [llength $open_cells]} break
    set open_cells $still_open
}

# Each cell leaves its region and joins its own.
set moved 0
foreach inst [concat [array names strip_of] [array names held] $open_cells] {
    set target [expr {[info exists strip_of($inst)] ? $strip_region($strip_of($inst)) : $spine_region}]
    set current [$inst getRegion]
    if {$current ne "NULL" && [$current getName] eq [$target getName]} continue
    if {$current ne "NULL"} {
        $current removeInst $inst
    }
    $target addInst $inst
    incr moved
}
puts "regions: [array size strip_of] cells in the edge strips, [expr {[array size held] + [llength $open_cells]}] in the spine, $moved moved"

save_stage 1_floorplan
