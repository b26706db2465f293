source flow/common/platform.tcl

set out $::env(METAL_ROUTE_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(METAL_ROUTE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set cells_before [llength [$block getInsts]]

# ECO NETS
# They lose whatever wire the patched DEF gave them.
set eco_nets {}
set handle [open $::env(METAL_ROUTE_NETS)]
while {[gets $handle line] >= 0} {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in the design"
    }
    if {[$net isSpecial]} {
        error "ECO net $name is a supply net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set eco_nets $net 1
}
close $handle
if {[dict size $eco_nets] == 0} {
    error "no ECO nets in $::env(METAL_ROUTE_NETS)"
}

# HELD NETS
# Every other net becomes a special net that carries its own shapes as special wires, so the
# routers see them as fixed metal and move none of them. Nets without wire are made special
# too, or the router would wire them.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets $net]} continue
    set wire [$net getWire]
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            # The shape's box is the via's own box placed, which gives back its origin.
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
puts "Held $held nets with $held_shapes shapes, routing [dict size $eco_nets] nets"

# ROUTE
# The lowest layer pair that routes clean is kept, starting at M3 and going up to the
# highest layer allowed.
set bottom_layer M2
set top_allowed [[$tech findLayer $::env(METAL_ROUTE_TOP_LAYER)] getRoutingLevel]
set violations -1
for {set level 3} {$level <= $top_allowed} {incr level} {
    set top_layer [[$tech findRoutingLayer $level] getName]
    dict for {net unused} $eco_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal $bottom_layer-$top_layer
    global_route -verbose
    detailed_route -output_drc $out/route_drc_$top_layer.rpt -droute_end_iter 64 \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "Routed on $bottom_layer to $top_layer: $violations router violations"
    if {$violations == 0} break
}

# CHECKS
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    error "the router changed the cell count from $cells_before to $cells_after"
}
set unrouted {}
dict for {net unused} $eco_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
write_def $out/scratch.def
set summary [open $out/route.txt w]
puts $summary "top_layer $top_layer"
puts $summary "router_violations $violations"
close $summary
if {$unrouted ne ""} {
    error "ECO nets left without wire: $unrouted"
}
if {$violations != 0} {
    error "$violations router violations on every layer up to $::env(METAL_ROUTE_TOP_LAYER)"
}
