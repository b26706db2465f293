set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# LIBERTY
# LVT first, so that it sets the units. The SRAM has one typical view.
# The clock gates' CLK to GCLK arcs carry the condition ENA or SE. OpenSTA passes no clock edge
# through such an arc once ENA or SE is held at 1, so in shift, where scan_en holds every SE at
# 1, all registers behind a clock gate were left unclocked and untimed (65,291 unconstrained
# endpoints). The sequential libraries are therefore read from a copy in the run folder whose
# gate arcs have no condition, as a gate that passes the clock; the gate's enable timing, its
# power and pulse-width arcs keep theirs. FLAT_STOCK_ICG=1 reads the libraries as shipped,
# for the bad case.
proc gate_arcs_unconditional {lib dir} {
    if {[string match *.gz $lib]} {
        set handle [open "|gzip -dc $lib"]
    } else {
        set handle [open $lib]
    }
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set dropped 0
    set previous ""
    foreach line $lines {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
                && [regexp {timing_type : combinational_(rise|fall);} $previous]} {
            incr dropped
            continue
        }
        lappend kept $line
        if {[string trim $line] ne ""} {
            set previous $line
        }
    }
    if {$dropped == 0} {
        error "no clock gate arc with a condition in $lib"
    }
    file mkdir $dir
    set copy $dir/[regsub {\.gz$} [file tail $lib] {}]
    set handle [open $copy w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    puts "clock gate arcs without their condition: $dropped in [file tail $lib]"
    return $copy
}
set stock_icg [expr {[info exists ::env(FLAT_STOCK_ICG)] && $::env(FLAT_STOCK_ICG) eq "1"}]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] {
            if {$group eq "SEQ" && !$stock_icg} {
                set lib [gate_arcs_unconditional $lib $::env(FLAT_LIB_DIR)/${mode}_$corner]
            }
            read_liberty $lib
        }
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# NETLISTS
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design opu_cluster

# PARASITICS
# Read ahead of the constraints, since the port budgets count from the clock arrival that the
# constraints measure as they are read.
set parasitics {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    lappend parasitics "top $::env(FLAT_TOP_SPEF)"
}
if {$::env(FLAT_PARTITION_SPEF) ne ""} {
    foreach instance $partitions {
        read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    }
    lappend parasitics "partitions $::env(FLAT_PARTITION_SPEF)"
}
if {$parasitics eq ""} {
    set parasitics "none, wires left out"
}

# CONSTRAINTS
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The SRAM has only a typical view, so its arcs take 10% either way, as in the partition.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

puts "mode $mode, corner $corner, parasitics: [join $parasitics {, }]"
puts "clocks: [expr {$::clock_tree_built ? {propagated} : {ideal, no tree built yet}}]"
check_setup -verbose

# ENDPOINTS
# Every endpoint must be timed: an unconstrained one, such as a register that no clock
# reaches, fails the check.
with_output_to_variable setup_report {check_setup -unconstrained_endpoints}
set unconstrained 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_report -> count]} {
    set unconstrained $count
} elseif {[string trim $setup_report] ne ""} {
    puts "unread check_setup output: [string trim $setup_report]"
    set unconstrained unread
}
puts "unconstrained endpoints: $unconstrained"

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

# Paths that cross a partition's ports, from the top into a partition, out of one, or between two.
set boundary [get_pins -of_objects [get_cells $partitions]]
puts "PARTITION BOUNDARY"
report_checks -through $boundary -path_delay max -group_path_count 5 -digits 1
report_checks -through $boundary -path_delay min -group_path_count 5 -digits 1

# FIGURES
# Worst slack of a kind, and the path that has it.
proc worst {delay {through {}}} {
    set options [list -path_delay $delay -group_path_count 1]
    if {$through ne ""} {
        lappend options -through $through
    }
    set found {none -}
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {[lindex $found 0] eq "none" || $slack < [lindex $found 0]} {
            set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            set found [list [format %.1f $slack] $ends]
        }
    }
    return $found
}
set setup [worst max]
set hold [worst min]
set boundary_setup [worst max $boundary]
set boundary_hold [worst min $boundary]
puts "worst setup: [lindex $setup 1]"
puts "worst hold: [lindex $hold 1]"
puts "worst boundary setup: [lindex $boundary_setup 1]"
puts "worst boundary hold: [lindex $boundary_hold 1]"
puts "FIGURE $mode $corner setup [lindex $setup 0] hold [lindex $hold 0]\
 boundary_setup [lindex $boundary_setup 0] boundary_hold [lindex $boundary_hold 0]\
 unconstrained $unconstrained"
