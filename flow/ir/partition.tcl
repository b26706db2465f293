source flow/common/platform.tcl

set out $::env(IR_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# No Liberty is read, since the analysis would add the timer's own cell power to the power set
# below. The units are the kit's, and of the platform's RC values only the layers' are taken.
set_cmd_units -time ps -capacitance fF -resistance kohm -voltage V -current mA -power W -distance um
set rc_values [open $rc_script]
foreach line [split [read $rc_values] \n] {
    if {[string match "set_layer_rc *" $line]} {
        eval $line
    }
}
close $rc_values

# PLANNED CURRENT
# The partition draws its planned power, 30 mW at 850 MHz unless IR_POWER gives another. Each
# SRAM takes the 2.69 pJ a clocked cycle of its Liberty view at the core clock, as if clocked
# every cycle, and the rest is spread evenly over the cells, which have no activity yet. Both
# shares scale with the factor of the run.
set supply 0.63
set scale $::env(IR_SCALE)
set planned [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : 0.030}]
set clock_hz [expr {[info exists ::env(IR_CLOCK_HZ)] ? $::env(IR_CLOCK_HZ) : 850e6}]
set partition_power [expr {$planned * $scale}]
set sram_power [expr {2.69e-12 * $clock_hz * $scale}]
set cells {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
    } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
        lappend cells $inst
    }
}
set cell_power [expr {($partition_power - [llength $srams] * $sram_power) / [llength $cells]}]
foreach inst $srams {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
}
foreach inst $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
}
puts [format "planned power %.1f mW: %d SRAMs at %.2f mW, %d cells share %.1f mW" \
    [expr {$partition_power * 1e3}] [llength $srams] [expr {$sram_power * 1e3}] \
    [llength $cells] [expr {($partition_power - [llength $srams] * $sram_power) * 1e3}]]

# ANALYSIS
# Each rail is fed over its M6 pins, as the top's grid feeds it.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $out/summary.txt w]
puts $summary [format "planned power %.1f mW (%.2f times %g mW), %.3f V, fed from the M6 pins" \
    [expr {$partition_power * 1e3}] $scale [expr {$planned * 1e3}] $supply]
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name \
        -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt

    set reference [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set worst 0.0
    set voltages [open $out/$net_name.voltage.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set volts [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($reference - $volts))}]
    }
    close $voltages
    puts $summary [format "%s worst drop %.2f mV (%.2f%%)" $net_name [expr {$worst * 1e3}] \
        [expr {100 * $worst / $supply}]]

    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer M2
    gui::set_heatmap IRDrop ShowLegend 1
    save_image -width 1200 \
        -display_option {{Heat Maps/IR Drop} true} \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        $out/${net_name}_M2.png
}
close $summary
