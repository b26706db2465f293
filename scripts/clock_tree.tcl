set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(TREE_CORNER)
set clocks $::env(TREE_CLOCKS)
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set max_insertion $::env(TREE_MAX_INSERTION)
set max_skew $::env(TREE_MAX_SKEW)

# LIBERTY
# LVT first, so that it sets the units. The SRAM has a typical view only, taken at every corner.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        if {$files eq ""} {
            puts "FAIL clock tree: no $group $vt Liberty at $corner in $lib_dir"
            exit 1
        }
        foreach lib $files {
            read_liberty $lib
        }
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# FLAT CLUSTER
read_verilog $::env(TREE_PARTITION_NETLIST)
read_verilog $::env(TREE_TOP_NETLIST)
link_design opu_cluster
if {$::env(TREE_TOP_SPEF) ne ""} {
    read_spef $::env(TREE_TOP_SPEF)
}
if {$::env(TREE_PARTITION_SPEF) ne ""} {
    foreach instance $partitions {
        read_spef -path $instance $::env(TREE_PARTITION_SPEF)
    }
}
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
# Late arrival of the rising edge at each flop and SRAM clock pin, with the constraints' 5% late
# derate. Clock gates are part of the tree, not its sinks. The pin property is read for speed,
# and the report of the clock's own edge confirms it at the two extreme sinks.
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc edge_arrival {pin clock} {
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $report -> arrival]} {
        return $arrival
    }
    return ""
}

set failed 0
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        puts "FAIL clock tree: $clock is not defined at $corner"
        set failed 1
        continue
    }
    set groups {}
    set all {}
    set missing {}
    unset -nocomplain latest earliest
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell]} {
            continue
        }
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend missing $name
            continue
        }
        set group top
        regexp {^(u_part[0-7])/} $name -> group
        if {$cell eq "fakeram_256x64"} {
            append group " SRAM"
        }
        dict lappend groups $group $arrival
        lappend all $arrival
        if {![info exists latest] || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name $pin]
        }
        if {![info exists earliest] || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name $pin]
        }
    }
    if {$missing ne ""} {
        puts "FAIL clock tree: $clock at $corner has no arrival at [llength $missing] sinks, first [lindex $missing 0]"
        set failed 1
        continue
    }
    if {$all eq ""} {
        puts "FAIL clock tree: $clock at $corner reaches no register"
        set failed 1
        continue
    }
    set confirmed 1
    foreach extreme [list $latest $earliest] {
        lassign $extreme arrival name pin
        set reported [edge_arrival $pin $clock]
        if {$reported eq "" || abs($reported - $arrival) > 0.01} {
            puts "FAIL clock tree: $clock at $corner reaches $name at $arrival ps, but its rising edge at '$reported'"
            set confirmed 0
        }
    }
    if {!$confirmed} {
        set failed 1
        continue
    }

    # FIGURES
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "%-8s %-3s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $group [llength $values] \
            $low $high [mean $values] [expr {$high - $low}]]
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set verdict [expr {$insertion <= $max_insertion && $skew <= $max_skew ? "PASS" : "FAIL"}]
    puts [format "latest %s %s %.1f ps at %s" $clock $corner {*}[lrange $latest 0 1]]
    puts [format "earliest %s %s %.1f ps at %s" $clock $corner {*}[lrange $earliest 0 1]]
    puts [format "TREE %s %s %d %.1f %.1f %.1f %s" $clock $corner [llength $all] $insertion $skew [mean $all] $verdict]
}
puts "TREE DONE $corner"
exit $failed
