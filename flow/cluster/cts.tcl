source flow/cluster/corners.tcl
open_cluster $out/2_place.odb 0
set slow [sta::find_scene slow]

# CORE_CLK TRUNK
source flow/cluster/clock_trunk.tcl

# TREES BELOW THE TAPS
# The builder grows the trees behind every clock gate first, then those below each strip tap and
# the spine tap, and the whole of ring_clk, which is small and stays in the spine. Built in that
# order, the trees above the gates can count the gated trees' delay, which a single pass leaves
# out. Buffers are SLVT, as in the partitions.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_nets [concat [lmap net $tap_nets {$net getName}] ring_clk]
set saved_regions [regions_aside]
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -max_skew 30 -max_slew 60 -apply_ndr none
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -max_skew 30 -max_slew 60 -apply_ndr none
report_cts -out_file $reports/3_cts.txt
regions_back $saved_regions

# FILL PORT BRANCHES
# A fill input's hold check runs from the reference register's early arrival to its port register's
# late arrival, and the 5% derates on the clock path that the two share are not given back for a
# port, as they are between two registers: about 30 ps at FF on top of the port register's own
# offset from the mean. Each fill slice's 289 port registers (288 behind its clock gate, and
# part_valid) therefore hang on two branches of their own, taken from the strip's feed net in the
# channel ahead of the strip pair, and are balanced below to fill_port_lead ahead of the strip
# flops. The hold slack so gained comes out of the paths from these registers into the
# partitions, which have more.
set fill_port_lead 55.0
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
proc fill_port_branch {name pin source} {
    set inst [$pin getInst]
    set branch [odb::dbInst_create $::block $::branch_master $name]
    set branch_net [odb::dbNet_create $::block ${name}_net]
    $branch_net setSigType CLOCK
    $pin disconnect
    $pin connect $branch_net
    [$branch findITerm Y] connect $branch_net
    [$branch findITerm A] connect $source
    $branch setLocation {*}[$inst getLocation]
    $branch setPlacementStatus PLACED
    return $branch
}
for {set strip 0} {$strip < 8} {incr strip} {
    set source $strip_feed_net(strip$strip)
    set gate [$block findInst u_fill_slice$strip.u_cg_beat.u_icg]
    set tap_inst(fill_port$strip) [fill_port_branch clk_fill_port$strip [$gate findITerm CLK] $source]
    set valid [$block findInst "u_fill_slice$strip.part_valid\$_SDFF_PP0_"]
    set tap_inst(fill_valid$strip) [fill_port_branch clk_fill_valid$strip [$valid findITerm CLK] $source]
}
join_regions
detailed_placement
check_placement

# BALANCE TO THE PARTITIONS
# Top flops are balanced to the mean arrival at the partitions' flops: the mean arrival at their
# clock pins plus their own insertion. That is taken from the view, midway between its earliest
# flop (min_clock_tree_path, at the late derate) and its latest (max_clock_tree_path), at a pin
# slew of 20 ps.
proc clock_tree_path {lib kind} {
    set file [open $lib]
    set text [read $file]
    close $file
    set pin [string first {pin("core_clk")} $text]
    set arc [string first "timing_type : $kind;" $text $pin]
    set start [expr {[string first {values("} $text $arc] + 8}]
    set values [string range $text $start [expr {[string first {"} $text $start] - 1}]]
    return [lindex [split $values ,] 3]
}
set earliest [expr {[clock_tree_path $::env(PARTITION_LIB_SS) min_clock_tree_path] * 1.05 / 0.95}]
set latest [clock_tree_path $::env(PARTITION_LIB_SS) max_clock_tree_path]
set partition_insertion [expr {($earliest + $latest) / 2}]

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean late arrival at SS over the flops of each tap's region.
proc tap_arrivals {} {
    set groups {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        set region [$inst getRegion]
        set group [expr {$region eq "NULL" ? "spine" : [$region getName]}]
        if {[regexp {^u_fill_slice(\d)\.part_(data|row|operand|beat)} [$inst getName] -> strip]} {
            set group fill_port$strip
        } elseif {[regexp {^u_fill_slice(\d)\.part_valid} [$inst getName] -> strip]} {
            set group fill_valid$strip
        }
        set arrival [pin_clock_arrival $pin $::slow]
        if {$arrival ne ""} {
            dict lappend groups $group $arrival
        }
    }
    return $groups
}

# Each tap that comes early gets delay buffers before it, one at a time, until its flops are
# within 10 ps of the target. A grade may set the strip and spine taps later than the
# partitions' mean (TAP_LAG, in ps), which moves the mean of the top's registers, and with it
# the reference of the port budgets, away from the fill port registers and gives their inputs
# hold slack at FF.
set tap_lag 0.0
if {[info exists ::env(TAP_LAG)]} {
    set tap_lag $::env(TAP_LAG)
}
set delay_cell BUFx2_ASAP7_75t_L
for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set pins {}
    foreach pin [get_pins u_part*/core_clk] {
        lappend pins [pin_clock_arrival $pin $slow]
    }
    set target [expr {[mean $pins] + $partition_insertion}]
    set added 0
    dict for {group arrivals} [tap_arrivals] {
        set group_target [expr {[string match fill_* $group] ? $target - $fill_port_lead : $target + $tap_lag}]
        set early [expr {$group_target - [mean $arrivals]}]
        puts [format "round %d: %s flops at %.1f ps (%.1f to %.1f), target %.1f ps" $round $group \
            [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $group_target]
        if {$early < 10.0 || ![info exists tap_inst($group)]} {
            continue
        }
        set tap $tap_inst($group)
        lassign [$tap getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$tap getName]/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_delay_$group -net_name clk_delay_$group
        incr added
    }
    if {!$added} {
        break
    }
    join_regions
    detailed_placement
}

# The trunk, the taps and their delay buffers stay as placed and sized through the repairs.
set kept {}
foreach net [concat $trunk_nets $tap_nets] {
    lappend kept [[[$net getFirstOutput] getInst] getName]
}
foreach inst [$block getInsts] {
    if {[string match clk_delay_* [$inst getName]] || [string match clk_fill_* [$inst getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]

# CLOCK ROUTING RULE
# Nets of the trees above the registers get double width and spacing, as the trunk does. The
# nets at the registers keep the default rule, since the strips are full of the bus slices'
# wiring.
set trunk_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr trunk_count
    }
}
puts "Clock nets with double width and spacing: [expr {$trunk_count + [llength $trunk_nets]}]"

# BUDGETS AGAINST THE TREE
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement
save_stage 3_cts

report_clock_skew -scenes slow -digits 1
report_clock_latency -scenes slow -digits 1
stage_figures 3_cts [cluster_clock_figures]
