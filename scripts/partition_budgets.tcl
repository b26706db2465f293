set platform_dir $::env(FLAT_PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# LIBERTY
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design opu_cluster
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MEAN CLOCK ARRIVAL AT THE PARTITIONS' REGISTERS
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match u_part* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
}
set mean [expr {$total / $count}]
puts [format "BUDGET mean core_clk arrival at %d partition clock pins: %.1f ps" $count $mean]

# INPUT ARRIVALS AND OUTPUT REQUIREMENTS AT THE PARTITION PINS
# For an input, the latest arrival at any copy's pin after the mean clock arrival: the budget
# that the partition's constraints must allow. For an output, the time before the next mean
# edge by which the pin must settle: its output budget.
set period [get_property [get_clocks core_clk] period]
foreach {name direction pattern} {
    fill_peek input {fill_peek_valid fill_peek_row[*]}
    fill_slice input {fill_valid fill_data[*] fill_row[*] fill_operand[*] fill_beat[*]}
    wb_ready input {wb_ready}
    wb_taken input {wb_taken}
    step_arm input {step_arm}
    fill_ready output {fill_ready}
    wb_slice output {wb_valid wb_data[*] wb_row[*] wb_operand[*] wb_beat[*]}
    status output {step_done busy fill_error param_error}
} {
    # Hierarchical pins carry no timing: take the partition's own first loads of each input and
    # the driver of each output, inside the copy.
    set pins {}
    foreach instance $partitions {
        foreach port $pattern {
            foreach net [get_nets $instance/$port] {
                foreach pin [get_pins -of_objects $net] {
                    if {[get_property $pin is_hierarchical]} continue
                    if {![string match $instance/* [get_full_name $pin]]} continue
                    set pin_direction [get_property $pin direction]
                    if {($direction eq "input" && $pin_direction eq "input")
                        || ($direction eq "output" && $pin_direction eq "output")} {
                        lappend pins $pin
                    }
                }
            }
        }
    }
    set worst ""
    foreach pin $pins {
        if {$direction eq "input"} {
            set value [expr {[get_property $pin arrival_max_rise] - $mean}]
            set value2 [expr {[get_property $pin arrival_max_fall] - $mean}]
            set value [expr {max($value, $value2)}]
        } else {
            set value ""
            foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
                foreach point [get_property $path points] {
                    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                        set required [expr {[get_property $point arrival] + [get_property $path slack]}]
                        set value [expr {$period + $mean - $required}]
                    }
                }
            }
            if {$value eq ""} continue
        }
        if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name $pin]]
        }
    }
    puts [format "BUDGET %s %s %.1f ps at %s" $name $direction {*}$worst]
}
puts "BUDGETS DONE"
