source flow/common/platform.tcl

set out $::env(METAL_ROUTE_OUT)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(METAL_ROUTE_RESULT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA OF THE ECO
# The box around every ECO wire, widened by 2 um so that the neighbours' spacing to them is
# checked too.
set margin [expr {2 * $dbu}]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set box {}
set handle [open $::env(METAL_ROUTE_NETS)]
while {[gets $handle line] >= 0} {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "ECO net $name has no wire in $::env(METAL_ROUTE_RESULT)"
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq ""} {
            set box $corners
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
                [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] \
                [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
    }
}
close $handle
if {$box eq ""} {
    error "no ECO nets in $::env(METAL_ROUTE_NETS)"
}
lassign $box x1 y1 x2 y2
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# DESIGN RULES
drt::check_drc -output_file $out/drc.rpt -box $area
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
set summary [open $out/drc.txt w]
puts $summary [format "drc_box_um %.3f %.3f %.3f %.3f" {*}[lmap value $area {expr {double($value) / $dbu}}]]
puts $summary "drc_violations $markers"
close $summary
puts "Design rule violations around the ECO nets: $markers"
if {$markers > 0} {
    error "$markers design rule violations around the ECO nets, see $out/drc.rpt"
}
