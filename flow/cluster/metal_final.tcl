source flow/common/platform.tcl
set out $::env(CLUSTER_OUT)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(METAL_ROUTED_DEF)
set block [ord::get_db_block]

# SPARE CELLS
# The DEF carries no dont_touch, so every spare gate and tie, the used ones included, and every
# group's tie net get it back as in 2.0. Spare flops stay free, as the tree builder needs.
set marked 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
foreach net [$block getNets] {
    if {[string match spare_g*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "Spare gates and ties marked dont_touch: $marked"

# CHECKS
detailed_route -check_only -output_drc $out/reports/metal_drc.rpt
set violations [drt::detailed_route_num_drvs]
set faults [check_wiring]
puts "Router violations after the metal change: $violations, wiring faults: $faults"
if {$violations > 0 || $faults > 0} {
    error "$violations router violations and $faults wiring faults after the metal change"
}

# SAVE
file mkdir $out/final
write_db $out/final/opu_cluster.odb
write_def $out/final/opu_cluster.def
