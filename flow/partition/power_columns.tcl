source flow/common/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GRID OF RELEASE 2.0
# The grid of 1.x is taken up and built again with one more M5 pair at the inner edge of each
# SRAM column. In 1.x the rails between the west column's halo and the first centre strap,
# about 10 um apart, were fed from one side only, and the partition's worst drop lay there.
pdngen -ripup

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Column edges: the SRAMs' halo of 0.5 um plus 0.4 um of clearance on the core side.
set west_edge 0
set east_edge 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] == [$core xMin]} {
        set west_edge [expr {max($west_edge, double([$box xMax]) / $dbu)}]
    } else {
        set east_edge [expr {min($east_edge, double([$box xMin]) / $dbu)}]
    }
}
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pair_width [expr {2 * 0.12 + 0.072}]
set west_offset [expr {$west_edge + 0.9 - $core_left}]
set east_offset [expr {$east_edge - 0.9 - $pair_width - $core_left}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -offset $west_offset \
    -pitch [expr {$east_offset - $west_offset}] -number_of_straps 2
puts [format "Column straps at %.3f and %.3f um" [expr {$core_left + $west_offset}] \
    [expr {$core_left + $east_offset}]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect

# SAVE
write_db $build/floorplan.odb
write_def $build/floorplan.def
