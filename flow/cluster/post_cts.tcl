source flow/cluster/corners.tcl
open_cluster $out/3_cts.odb 1

# SCAN CHAINS BY CLOCK LEAF
# As in the partitions: the stitch linked neighbours by place, which often hang on different
# leaves, and the fill port registers now hang on branches of their own. Each chain runs leaf
# after leaf, on the same clocks, ports and lengths.
# Placement repair buffered some long links; those buffers go first, so that each link is a
# plain QN to SI net again, and repair_design buffers the new links.
proc leads_to_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        if {[regexp {^output\d+$} [$inst getName]]} {
            foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return 1
                }
            }
        }
        if {$depth < 8 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
            if {[leads_to_scan_input [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set link_buffers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set pending [list [[$inst findITerm QN] getNet]]
    } elseif {[regexp {^input\d+$} [$inst getName]] \
            && [string match scan_in* [[[$inst findITerm A] getNet] getName]]} {
        set pending [list [[$inst findITerm Y] getNet]]
    } else {
        continue
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]] \
                    && ![$load isDoNotTouch] && ![regexp {^(input|output)\d+$} [$load getName]]} {
                set next_net [[$load findITerm Y] getNet]
                if {[leads_to_scan_input $next_net 0]} {
                    lappend link_buffers [$load getName]
                    lappend pending $next_net
                }
            }
        }
    }
}
set link_buffers [lsort -unique $link_buffers]
puts "Buffers on scan links taken out: [llength $link_buffers]"
if {[llength $link_buffers]} {
    remove_buffers {*}$link_buffers
}
set chain_clocks {core_clk {64 65 66 67 68 69 70} ring_clk {71}}
set chain_limit 2000
source flow/common/scan_reorder.tcl
estimate_parasitics -placement
repair_design
join_regions

# FILL PORT BUFFERS AS DELAY CELLS
# The fill inputs still miss hold at FF by about 10 ps before repair, and their setup has over
# 200 ps to spare at SS. Their port buffers become HB4 delay cells, which stay buffers, so that
# most of the hold comes without a further cell.
set port_delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set swapped 0
foreach port [get_ports {fill*_valid fill*_data[*] fill*_row[*] fill*_operand[*] fill*_beat[*]}] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster $port_delay_cell
            incr swapped
        }
    }
}
puts "Fill port buffers made delay cells: $swapped"
estimate_parasitics -placement

# TEST_MODE REPEATERS
# test_mode is held by case analysis in both modes, so repair leaves its net alone, and its wire
# from the west port to every partition breaks the slew limit once routed. A repeater on the
# spine over each column drives that column's two partition pins and the next repeater east.
set loads [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]
set spine_box [lindex [[$block findRegion spine] getBoundaries] 0]
set repeater_y [expr {([$spine_box yMin] + [$spine_box yMax]) / 2.0 / $dbu - 2.0}]
for {set column 0} {$column < 4} {incr column} {
    set pin_x [expr {[[[[$block findInst u_part$column] findITerm test_mode] getBBox] xCenter] / double($dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $pin_x $repeater_y] \
        -buffer_name test_mode_repeater -net_name test_mode_column$column
    set rest {}
    foreach pin $loads {
        set name [get_full_name $pin]
        if {[regexp "^u_part($column|[expr {$column + 4}])/" $name] || ($column == 0 && ![string match u_part* $name])} {
            continue
        }
        lappend rest $pin
    }
    set loads $rest
}

# RESET RELEASE IN SHIFT
# In shift mode each reset port is timed against its synchronizer, whose flops sit later on the
# tree than the mean arrival that the port's early budget counts from, and the release missed
# removal by up to 22 ps. The functional constraints cut that check, so repair cannot see it.
# Three buffers before each synchronizer flop's clear add about 45 ps at SS and 25 ps at FF.
foreach clear [get_pins {u_core_rst_sync.*/RESETN u_ring_rst_sync.*/RESETN}] {
    set sync [lindex [split [get_full_name $clear] .] 0]
    for {set stage 0} {$stage < 3} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clear \
            -buffer_name ${sync}_release -net_name ${sync}_release
    }
}
set_dont_touch [get_cells -filter "ref_name == BUFx2_ASAP7_75t_L" {u_*_rst_sync_release*}]
join_regions

# TIMING REPAIR
# Setup at SS, then hold at both corners, padded 15 ps past zero on estimated wires as in the
# partitions. Every new cell then joins the region that holds it.
repair_timing -setup -setup_margin 10

# HOLD DELAY CELLS
# The fill ports' registers are clocked about 35 ps after the mean arrival at FF, where the top's
# wire-heavy strip trees run slower than the partitions' own, so each of their 2,312 inputs needs
# that much delay against the ports' minimum input delay of zero. A delay cell gives it in one
# instance where buffers take three, so the HB cells are free for hold repair alone.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -setup_margin 0
set_dont_use $delay_cells
join_regions

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
save_stage 4_post_cts

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $reports/4_post_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports/4_post_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_post_cts_electrical.txt
stage_figures 4_post_cts [cluster_clock_figures]
