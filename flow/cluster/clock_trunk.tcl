# CORE_CLK TRUNK
# The trunk is placed by hand: a root at the port, a repeater halfway along the spine, the centre
# buffer, one buffer each for the west and east pairs of columns, and one for each column, which
# drives the north and south partition pins of that column. Every partition pin so sees the same
# wire. The west and east buffers also feed the edge strips through channels 0 and 2 of each row,
# and each strip gets its own tap, below which the builder grows the strip's tree.
proc box_of {name} {
    set box [lindex [[$::block findRegion $name] getBoundaries] 0]
    return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
        [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

proc centre_of {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Places a buffer before the given loads, which must all hang on one net, and returns the net
# that it drives.
proc trunk_buffer {name cell location loads} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net]
    set driver [[ord::get_db_block] findInst [get_name $inst]]
    return [[$driver findITerm Y] getNet]
}

set spine_box [box_of spine]
lassign $spine_box spine_x0 spine_y0 spine_x1 spine_y1
set trunk_y [expr {($spine_y0 + $spine_y1) / 2}]

# Column of each partition clock pin, and its x.
for {set column 0} {$column < 4} {incr column} {
    set iterm [[$block findInst u_part$column] findITerm core_clk]
    set pin_x($column) [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
}

# Sinks of core_clk by the region that holds them: a strip, or the spine.
set core_net [$block findNet core_clk]
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set region [$inst getRegion]
    set group [expr {$region eq "NULL" ? "spine" : [$region getName]}]
    lappend sinks($group) [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] x y
    lappend sink_x($group) [expr {double($x) / $dbu}]
    lappend sink_y($group) [expr {double($y) / $dbu}]
}
proc sink_centre {group} {
    set count [llength $::sink_x($group)]
    return [list [expr {[tcl::mathop::+ {*}$::sink_x($group)] / $count}] \
        [expr {[tcl::mathop::+ {*}$::sink_y($group)] / $count}]]
}

set big BUFx16f_ASAP7_75t_SL
set medium BUFx12f_ASAP7_75t_SL
set small BUFx8_ASAP7_75t_SL
set all_sinks [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
set centre_x [expr {($pin_x(0) + $pin_x(3)) / 2}]

# Root, repeater and centre, each moving every load along.
set root_net [trunk_buffer clk_root $big [list 1.0 $trunk_y] $all_sinks]
set middle_net [trunk_buffer clk_spine_mid $big [list [expr {$centre_x / 2}] $trunk_y] \
    [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]]
set centre_net [trunk_buffer clk_centre $big [list $centre_x $trunk_y] \
    [get_pins -of_objects [get_nets [$middle_net getName]] -filter "direction == input"]]

# West and east halves: two partition columns and four strips each. The channels that carry
# the strip feeds are the first and the last of each row.
set half_columns {west {0 1} east {2 3}}
set half_strips {west {0 1 4 5} east {2 3 6 7}}
set half_channels {west {channel3 channel0} east {channel5 channel2}}
foreach half {west east} {
    set columns [dict get $half_columns $half]
    set loads {}
    foreach column $columns {
        lappend loads [get_pins u_part$column/core_clk] [get_pins u_part[expr {$column + 4}]/core_clk]
    }
    foreach strip [dict get $half_strips $half] {
        lappend loads {*}$sinks(strip$strip)
    }
    set half_x [expr {($pin_x([lindex $columns 0]) + $pin_x([lindex $columns 1])) / 2}]
    set half_net($half) [trunk_buffer clk_$half $big [list $half_x $trunk_y] $loads]

    foreach column $columns {
        set loads [list [get_pins u_part$column/core_clk] [get_pins u_part[expr {$column + 4}]/core_clk]]
        lappend column_nets [trunk_buffer clk_column$column $small [list $pin_x($column) $trunk_y] $loads]
    }

    # North strips through the row's north channel, south strips through its south channel.
    foreach channel [dict get $half_channels $half] side {north south} {
        set strips [lrange [dict get $half_strips $half] [expr {$side eq "north" ? 0 : 2}] \
            [expr {$side eq "north" ? 1 : 3}]]
        set loads {}
        foreach strip $strips {
            lappend loads {*}$sinks(strip$strip)
        }
        lassign [centre_of [box_of $channel]] channel_x channel_y
        set feed_net [trunk_buffer clk_${half}_$side $medium [list $channel_x $channel_y] $loads]
        lappend feed_nets $feed_net

        # The pair's root stands at the channel's end in the strips, where both strips meet.
        lassign [box_of strip[lindex $strips 0]] strip_x0 strip_y0 strip_x1 strip_y1
        set pair_y [expr {($strip_y0 + $strip_y1) / 2}]
        set pair_net [trunk_buffer clk_strips[join $strips _] $medium [list $channel_x $pair_y] $loads]
        lappend pair_nets $pair_net
        foreach strip $strips {
            set strip_feed_net(strip$strip) $feed_net
            set tap_net [trunk_buffer clk_strip$strip $medium [sink_centre strip$strip] $sinks(strip$strip)]
            lappend tap_nets $tap_net
            set tap_inst(strip$strip) [[$tap_net getFirstOutput] getInst]
        }
    }
}

# Spine registers hang on a tap of their own behind the centre buffer.
set spine_tap_net [trunk_buffer clk_spine $medium [sink_centre spine] $sinks(spine)]
lappend tap_nets $spine_tap_net
set tap_inst(spine) [[$spine_tap_net getFirstOutput] getInst]
set trunk_nets [concat [list $root_net $middle_net $centre_net $half_net(west) $half_net(east)] \
    $column_nets $feed_nets $pair_nets]
puts "core_clk trunk: [llength $trunk_nets] nets, [llength $tap_nets] taps"

# TRUNK ROUTING
# Trunk nets run on M6 along the spine and the strips and on M7 across the rows, at double width
# and spacing.
create_ndr -name clock_double -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_double -net [$net getName]
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets {$net getName}]]
