# RELEASE 2.0, THE 1.0 GHZ GRADE
# The constraints of release 1.1 with core_clk at 1,000 ps. The external delays, uncertainty and
# derates are those of 1.1; every bound of one core period follows the period.
set core_period 1000

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in functional mode: the scan enable and the reset synchronizer bypass are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# OCV
# The cells and the partitions have a view at every corner, so no instance takes the larger
# derate of a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views are written without drivers, since the level above times its own.
if {![info exists ::sdc_ideal_inputs]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# FILL AND WRITE-BACK PORTS
set bus_inputs [get_ports {fill*_valid fill*_data[*] fill*_row[*] fill*_operand[*] fill*_beat[*] wb*_ready}]
set bus_outputs [get_ports {fill*_ready wb*_valid wb*_data[*] wb*_row[*] wb*_operand[*] wb*_beat[*]}]
set_input_delay {*}$core_outside -max 470 $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs
set_output_delay {*}$core_outside -max 470 $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

# COMMAND AND STATUS PORTS
set control_inputs [get_ports {cmd_valid cmd_data[*] sts_ready}]
set control_outputs [get_ports {cmd_ready sts_valid sts_data[*]}]
set_input_delay {*}$core_outside -max 650 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_output_delay {*}$core_outside -max 650 $control_outputs
set_output_delay {*}$core_outside -min 0 $control_outputs

# RING PORTS
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]

# RESETS
# Both resets are asynchronous at the ports. core_rst_n clears its synchronizer and, through the AND
# gates that hold every core_clk handshake output low in reset, reaches outputs directly; all its
# paths are bounded to one core_clk period. The zero input delay only gives the port an arrival.
# It stands on the clock's ideal edge, not at the mean arrival: the bound ignores clock latency,
# so an arrival at the mean would charge the tree's insertion (about 400 ps) to the paths into
# the outputs, whose budgets outside do count from the mean. The port has no hold check, since an
# asynchronous assertion keeps no hold against any clock and the release is synchronous.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n clears its synchronizer the same way, and that wire is bounded alike. Its other path,
# through the AND gate on ring_out_valid, only pulls the output low at once: after the release the
# ring head keeps its valid low for cycles, so that path is not timed against ring_clk and the
# port has no input delay. A bound of one core_clk period would also sit under the 4.0 ns budget
# outside ring_out_valid.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports ring_rst_n] -to [all_registers -async_pins]

# CLOCK DOMAIN CROSSINGS
# core_clk and ring_clk are asynchronous. Every crossing is a two-flop synchronizer or a flag with a
# synchronized handshake, so the data between them is bounded to one core_clk period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# SCAN PORTS
# Chain 7 of each partition and top chain 71 are on ring_clk, the other chains on core_clk. Scan
# data only moves in shift, which has its own constraints. In functional mode the tester holds the
# scan ports still, so their paths are bounded to one core_clk period in place of a budget outside.
set ring_chains {7 15 23 31 39 47 55 63 71}
for {set chain 0} {$chain < 72} {incr chain} {
    set outside [expr {$chain in $ring_chains ? $ring_outside : $core_outside}]
    set_input_delay {*}$outside 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside 0 [get_ports "scan_out\[$chain\]"]
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
