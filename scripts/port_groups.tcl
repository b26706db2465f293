set platform_dir $::env(FLOW_HOME)/platforms/asap7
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
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_PARTITION_SPEF) ne ""} {
    foreach instance $partitions {
        read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    }
}

# CONSTRAINTS
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The SRAM has only a typical view, so its arcs take 10% either way, as in flat timing.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# REFERENCE REGISTERS
# The port budgets count from the clock arrival at the register that the constraints chose as
# nearest the mean.
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts [format "reference %s: %s, clock arrival late %.1f ps, early %.1f ps" [lindex [split $key ,] 0] \
        [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# PORT GROUPS
# The same groups as the table of the timing views. For an input, the figures at the port as a
# view counts them are its setup and hold against the clock edge at the clock port, without the
# constraints' uncertainty. For an output they are its clock to output, late and early.
set groups {
    "fill in"             input  {fill*_valid fill*_data[*] fill*_row[*] fill*_operand[*] fill*_beat[*]}
    "fill ready out"      output {fill*_ready}
    "write-back out"      output {wb*_valid wb*_data[*] wb*_row[*] wb*_operand[*] wb*_beat[*]}
    "write-back ready in" input  {wb*_ready}
    "command in"          input  {cmd_valid cmd_data[*]}
    "command ready out"   output {cmd_ready}
    "status out"          output {sts_valid sts_data[*]}
    "status ready in"     input  {sts_ready}
    "ring in"             input  {ring_in_valid ring_in_data[*]}
    "ring out"            output {ring_out_valid ring_out_data[*]}
}

# Uncertainty on the group's worst path
proc uncertainty {delay side ports} {
    with_output_to_variable text [list report_checks -path_delay $delay -$side $ports]
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
        return [expr {abs($value)}]
    }
    return 0.0
}

# Worst slack, port arrival and the view's figure over the paths of one check. Paths of another
# clock than the group's, such as bounded crossings, are left out, and so are the reset ports'
# paths into the outputs, which are bounded by a maximum delay and not by a budget.
proc group_paths {delay side ports clock direction period} {
    # Report first: a report frees the paths of an earlier search, and the loop would crash on them.
    set margin [uncertainty $delay $side $ports]
    set paths [find_timing_paths -path_delay $delay -$side $ports -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e9]
    set found [dict create count 0 slack "" pin "" arrival "" view ""]
    foreach path $paths {
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        if {$start_clock in {"" NULL} || $end_clock in {"" NULL} || [get_name $start_clock] ne $clock || [get_name $end_clock] ne $clock} {
            continue
        }
        if {$direction eq "output" && [[get_property $path startpoint] is_top_level_port]} {
            continue
        }
        set points [get_property $path points]
        set slack [get_property $path slack]
        if {$direction eq "input"} {
            set arrival [get_property [lindex $points 0] arrival]
            set pin [get_full_name [get_property $path startpoint]]
            if {$delay eq "max"} {
                set view [expr {$period - $margin - $slack - $arrival}]
            } else {
                set view [expr {$arrival - $slack - $margin}]
            }
        } else {
            set arrival [get_property [lindex $points end] arrival]
            set pin [get_full_name [get_property $path endpoint]]
            set view $arrival
        }
        set best [dict get $found view]
        if {$best eq ""} {
            set worse 1
        } elseif {$direction eq "output" && $delay eq "min"} {
            set worse [expr {$view < $best}]
        } else {
            set worse [expr {$view > $best}]
        }
        dict incr found count
        if {$worse} {
            dict set found view $view
            dict set found arrival $arrival
        }
        if {[dict get $found slack] eq "" || $slack < [dict get $found slack]} {
            dict set found slack $slack
            dict set found pin $pin
        }
    }
    return $found
}

proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

puts [format "PORTS %-3s %-20s %-8s %5s %8s %8s %9s %9s %9s %9s" corner group clock paths setup hold \
    "arr late" "arr early" "view max" "view min"]
foreach {title direction patterns} $groups {
    set ports [get_ports $patterns]
    set clock [expr {[string match "ring*" $title] ? "ring_clk" : "core_clk"}]
    set period [get_property [get_clocks $clock] period]
    set side [expr {$direction eq "input" ? "from" : "to"}]
    set late [group_paths max $side $ports $clock $direction $period]
    set early [group_paths min $side $ports $clock $direction $period]
    puts [format "PORTS %-3s %-20s %-8s %5d %8s %8s %9s %9s %9s %9s" $corner $title $clock [dict get $late count] \
        [figure [dict get $late slack]] [figure [dict get $early slack]] \
        [figure [dict get $late arrival]] [figure [dict get $early arrival]] \
        [figure [dict get $late view]] [figure [dict get $early view]]]
    puts "worst $title: setup at [dict get $late pin], hold at [dict get $early pin]"
    report_checks -path_delay max -$side $ports -path_group $clock -format full_clock_expanded -digits 1
    report_checks -path_delay min -$side $ports -path_group $clock -format full_clock_expanded -digits 1
}
puts "PORT GROUPS DONE $corner"
