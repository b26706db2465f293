source flow/cluster/corners.tcl
open_cluster $out/3_cts.odb 1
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
