source flow/common/platform.tcl
source flow/common/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(ROUTE_THREADS)

# START
# The routed 1.0 partition before fill. Its cells, wires and clock tree stay as they are, and
# only the cells below are added.
open_corners $::env(ECO_START) 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS BY THEIR RTL NAMES
# The database names a register by its RTL name, with brackets escaped, and the synthesis
# suffix of its kind ($_SDFF_PP0_ and the like).
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set registers [string map {\\[ [ \\] ]} $base] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the start database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# The net behind a port's input buffer, so that the port keeps its single load.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [pin_net $buffer Y]
        }
    }
    return $net
}

# NEW REGISTERS FROM THE PATCHED SYNTHESIS
# Each takes the name that the synthesis of the patched RTL gives it. A register in that
# netlist and not in the start database is new, and the ECO below must add every one of them.
set netlist [open $::env(ECO_NETLIST)]
set new_registers {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(DFF\w+)\s+\\(\S+\$_[A-Z0-9_]+)\s} $line -> master name]} {
        regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base
        if {![dict exists $registers $base]} {
            dict set new_registers $base [list [string map {[ \\[ ] \\]} $name] $master]
        }
    }
}
close $netlist
puts "ECO new registers in the patched synthesis: [join [dict keys $new_registers] {, }]"

# INCREMENTAL ROUTE
# Opened ahead of the edits, so that the global router sees which nets they change.
global_route -start_incremental

# CELLS AND NETS
set eco_cells {}
set touched_nets {}

# Nets end in _net, so that no net has the name of a cell, which a netlist reader refuses.
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    lappend ::touched_nets $net
    return $net
}

# A new cell, its pins given as pin net pairs, the output last.
proc add_cell {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        if {$net ni $::touched_nets} {
            lappend ::touched_nets $net
        }
    }
    lappend ::eco_cells $inst
    return $inst
}

# A gate on a register's D pin: the old D net and another net into the gate, its output to D.
proc gate_d {flop master other name} {
    set d [$flop findITerm D]
    set old [$d getNet]
    $d disconnect
    set new [new_net ${name}_d]
    add_cell $master $name [list A $old B $other Y $new]
    $d connect $new
}

# A new register from the patched synthesis: a scan flop unless it is a synchronizer's first
# stage, clocked from the leaf net of a neighbour on the same clock, and in scan mode placed
# ahead of that neighbour in its chain.
proc add_register {rtl_name neighbour d_net} {
    lassign [dict get $::new_registers $rtl_name] name master
    set first_stage [string match *stage0_q $rtl_name]
    if {!$first_stage} {
        set master [dict get $::scan_twins $master]
    }
    set flop [add_cell $master $name [list CLK [pin_net $neighbour CLK] D $d_net]]
    set qn [new_net eco_[regsub -all {[^A-Za-z0-9]+} $rtl_name _]_qn]
    [$flop findITerm QN] connect $qn
    if {!$first_stage} {
        set scan_in [$neighbour findITerm SI]
        set link [$scan_in getNet]
        $scan_in disconnect
        $scan_in connect $qn
        [$flop findITerm SI] connect $link
        [$flop findITerm SE] connect [pin_net $neighbour SE]
        lappend ::touched_nets $link
    }
    dict unset ::new_registers $rtl_name
    return $flop
}

# GRADIENT GUARD IN EACH LANE
# The D nets of the first stage's gradient register carry the gradient, already gated by the
# synchronous reset, so the guard is low in reset as well. guard = g[14] & (g[13] | &g[12:7]).
set core_reset [port_net core_rst_n]
set guard_sets {}
set lanes {}
foreach key [dict keys $registers] {
    if {[regexp {^(g_lane\[\d+\]\.u_lane)\.} $key -> lane] && $lane ni $lanes} {
        lappend lanes $lane
    }
}
foreach lane [lsort $lanes] {
    set tag eco_[regsub -all {[^0-9]} $lane {}]
    set g {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend g [pin_net [register $lane.s1_g\[$bit\]] D]
    }
    set low3 [new_net ${tag}_exp_low3]
    add_cell AND3x1_ASAP7_75t_L ${tag}_exp_low3 [list A [lindex $g 7] B [lindex $g 8] C [lindex $g 9] Y $low3]
    set low6 [new_net ${tag}_exp_low6]
    add_cell AND4x1_ASAP7_75t_L ${tag}_exp_low6 [list A $low3 B [lindex $g 10] C [lindex $g 11] D [lindex $g 12] Y $low6]
    set guard [new_net ${tag}_guard]
    add_cell OA21x2_ASAP7_75t_L ${tag}_guard [list A1 [lindex $g 13] A2 $low6 B [lindex $g 14] Y $guard]
    set guard_n [new_net ${tag}_guard_n]
    add_cell INVx1_ASAP7_75t_L ${tag}_guard_n [list A $guard Y $guard_n]

    # First stage's gradient register takes +0
    for {set bit 0} {$bit < 16} {incr bit} {
        gate_d [register $lane.s1_g\[$bit\]] AND2x2_ASAP7_75t_L $guard_n ${tag}_s1_g$bit
    }

    # Squarer's class flags give +0
    gate_d [register $lane.u_mul_g2.nan_q] AND2x2_ASAP7_75t_L $guard_n ${tag}_g2_nan
    gate_d [register $lane.u_mul_g2.inf_q] AND2x2_ASAP7_75t_L $guard_n ${tag}_g2_inf
    gate_d [register $lane.u_mul_g2.zero_q] OR2x2_ASAP7_75t_L $guard ${tag}_g2_zero

    # A guarded element taken: valid_q[1] loads in_valid behind the same reset
    set taken [new_net ${tag}_guard_taken]
    add_cell AND2x2_ASAP7_75t_L ${tag}_guard_taken [list A [pin_net [register $lane.valid_q\[1\]] D] B $guard Y $taken]
    lappend guard_sets $taken
}
if {[llength $guard_sets] != 1} {
    error "the flag logic is written for one lane, and the start database has [llength $guard_sets]"
}
set guard_taken [lindex $guard_sets 0]

# GRAD_ZEROED FLAG
# Set by a guarded element, cleared by step_arm and by the core reset.
set armed [register u_control.armed_q]
set flag_d [new_net eco_flag_d]
set flag [add_register u_control.grad_zeroed_q $armed $flag_d]
set flag_q [new_net eco_flag_q]
add_cell INVx1_ASAP7_75t_L eco_flag_q [list A [pin_net $flag QN] Y $flag_q]
set flag_hold [new_net eco_flag_hold]
add_cell OR2x2_ASAP7_75t_L eco_flag_hold [list A $flag_q B $guard_taken Y $flag_hold]
set arm_n [new_net eco_step_arm_n]
add_cell INVx1_ASAP7_75t_L eco_step_arm_n [list A [port_net step_arm] Y $arm_n]

# The reset and step_arm come from ports with no minimum input delay, and the flop sits beside
# their buffers. With no delay the path missed hold at FF by 7 ps, so three buffers ahead of
# D keep it above the worst hold of 1.0.
set flag_next [new_net eco_flag_next]
add_cell AND3x1_ASAP7_75t_L eco_flag_next [list A $core_reset B $arm_n C $flag_hold Y $flag_next]
for {set stage 0} {$stage < 3} {incr stage} {
    set output [expr {$stage == 2 ? $flag_d : [new_net eco_flag_delay$stage]}]
    add_cell BUFx2_ASAP7_75t_L eco_flag_delay$stage [list A $flag_next Y $output]
    set flag_next $output
}

# STATUS[5] INTO RING_CLK
set ring_reset [port_net ring_rst_n]
set status4 u_param_regs.g_status\[4\].u_sync
set stage0_d [new_net eco_status5_stage0_d]
set stage0 [add_register u_param_regs.g_status\[5\].u_sync.stage0_q [register $status4.stage0_q] $stage0_d]
add_cell AND2x2_ASAP7_75t_L eco_status5_stage0_d [list A $ring_reset B $flag_q Y $stage0_d]
set stage0_q [new_net eco_status5_stage0_q]
add_cell INVx1_ASAP7_75t_L eco_status5_stage0_q [list A [pin_net $stage0 QN] Y $stage0_q]
set stage1_d [new_net eco_status5_stage1_d]
set stage1 [add_register u_param_regs.g_status\[5\].u_sync.stage1_q [register $status4.stage1_q] $stage1_d]
add_cell AND2x2_ASAP7_75t_L eco_status5_stage1_d [list A $ring_reset B $stage0_q Y $stage1_d]
set status5 [new_net eco_status5]
add_cell INVx1_ASAP7_75t_L eco_status5 [list A [pin_net $stage1 QN] Y $status5]

# STATUS READ ON THE RING
# A read of STATUS (0x08) addressed to this node returns bit 5 in the response, which the
# node's out_data[5] register takes. In 1.0 that bit of a STATUS read is 0, so the new term
# is ORed into the register's D net. The word fields are kind [45:44] (RING_READ is 0),
# node [43:38], against {3'b000, part_id}, and address [37:32].
proc ring_bit {bit} {
    return [port_net ring_in_data\[$bit\]]
}
set level_n [pin_net [register u_param_regs.u_core_level_sync.stage1_q] QN]
set level [new_net eco_core_level]
add_cell INVx1_ASAP7_75t_L eco_core_level [list A $level_n Y $level]
set kind_node [new_net eco_read_kind_node]
add_cell NOR3x1_ASAP7_75t_L eco_read_kind_node [list A [ring_bit 45] B [ring_bit 44] C [ring_bit 43] Y $kind_node]
set node_high [new_net eco_read_node_high]
add_cell NOR2x1_ASAP7_75t_L eco_read_node_high [list A [ring_bit 42] B [ring_bit 41] Y $node_high]
set node_match {}
foreach bit {40 39 38} id {2 1 0} {
    set net [new_net eco_read_node$id]
    add_cell XNOR2x1_ASAP7_75t_L eco_read_node$id [list A [ring_bit $bit] B [port_net part_id\[$id\]] Y $net]
    lappend node_match $net
}
set address_high [new_net eco_read_address_high]
add_cell NOR3x1_ASAP7_75t_L eco_read_address_high [list A [ring_bit 37] B [ring_bit 36] C [ring_bit 34] Y $address_high]
set address_low [new_net eco_read_address_low]
add_cell NOR2x1_ASAP7_75t_L eco_read_address_low [list A [ring_bit 33] B [ring_bit 32] Y $address_low]
set word [new_net eco_read_word]
add_cell AND5x1_ASAP7_75t_L eco_read_word [list A [port_net ring_in_valid] B $kind_node C $node_high \
    D $address_high E $address_low Y $word]
set match [new_net eco_read_match]
add_cell AND5x1_ASAP7_75t_L eco_read_match [list A [ring_bit 35] B [lindex $node_match 0] \
    C [lindex $node_match 1] D [lindex $node_match 2] E $status5 Y $match]
set status_bit [new_net eco_read_status5]
add_cell AND4x1_ASAP7_75t_L eco_read_status5 [list A $word B $match C $level D $ring_reset Y $status_bit]
gate_d [register u_ring_node.out_data\[5\]] OR2x2_ASAP7_75t_L $status_bit eco_ring_out_data5

if {[dict size $new_registers] > 0} {
    error "registers of the patched synthesis left out of the ECO: [dict keys $new_registers]"
}

# PLACE
# Each new cell starts at the centre of the pins that it connects to, and is then legalized
# with every other cell locked, so that no start cell moves.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
for {set pass 0} {$pass < 4 && [llength $placed] < [llength $eco_cells]} {incr pass} {
    foreach inst $eco_cells {
        if {$inst in $placed} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && ($other_inst ni $eco_cells || $other_inst in $placed)} {
                    lassign [pin_center $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend placed $inst
        }
    }
}
if {[llength $placed] < [llength $eco_cells]} {
    error "[expr {[llength $eco_cells] - [llength $placed]}] new cells have no placed neighbour"
}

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
puts "ECO cells added [llength $eco_cells], start cells moved $moved"
if {$moved > 0} {
    error "$moved start cells moved in legalization"
}

# SCAN CHAINS
# Traced from each scan input through its links, port and hold buffers included, to the scan
# output. The lines have the form of the stitch's, so the scan shift check reads its lengths
# here.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach pin {A CLK} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    return unknown
}

# The scan flop whose SI a net reaches, through buffers and inverters, searched breadth first.
proc next_scan_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

set chained 0
set chain 0
while {[set scan_in [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {
    set length 0
    set clock ""
    set flop [next_scan_flop [$scan_in getNet]]
    while {$flop ne ""} {
        incr length
        if {$clock eq ""} {
            set clock [clock_port [pin_net $flop CLK]]
        }
        set flop [next_scan_flop [pin_net $flop QN]]
        if {$length > 5000} {
            error "scan chain $chain does not end"
        }
    }
    puts [format "Scan chain %d on %-8s %5d flops" $chain $clock $length]
    incr chained $length
    incr chain
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    error "the chains hold $chained flops of $scan_flops scan flops"
}

# ROUTE
# Every net with a new pin loses its wires and is routed again. The rest keep theirs, and the
# router moves them only where a new cell's pins need room.
set rerouted 0
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set faults [check_wiring]
puts "ECO nets rerouted $rerouted, router violations $violations, wiring faults $faults"

# SAVE
# As detailed_route.odb of the ECO folder, from which the partition's fill, GDS and views are
# made by their own steps. A route with violations is kept under another name.
if {$violations > 0 || $faults > 0} {
    write_db $build/eco_route_failed.odb
    write_def $build/eco_route_failed.def
    error "$violations router violations and $faults wiring faults are left"
}
write_db $build/detail_route.odb
write_def $build/detail_route.def

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach inst $eco_cells {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        report_checks -to [sta::find_pin "[$inst getName]/D"] -path_delay max -scenes slow -format end
        report_checks -to [sta::find_pin "[$inst getName]/D"] -path_delay min -scenes fast -format end
    }
}
stage_figures eco "cells added [llength $eco_cells], start cells moved $moved, nets rerouted $rerouted"
