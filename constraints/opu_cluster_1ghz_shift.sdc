# RELEASE 2.0, THE 1.0 GHZ GRADE, SHIFT
# As in release 1.1: both clocks at 10 ns. The crossings keep the bound of one functional core
# period, 1,000 ps in this grade.
set core_period 1000

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift: every flop takes its scan input, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# OCV
# The cells and the partitions have a view at every corner, so no instance takes the larger
# derate of a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# CORE_CLK PORTS
# The reset ports are timed like every other port here: test_mode passes each one through its
# synchronizer straight to the reset pipeline, and its clear of the synchronizer flops is a
# recovery check on the same clock.
set core_inputs [get_ports {fill*_valid fill*_data[*] fill*_row[*] fill*_operand[*] fill*_beat[*] wb*_ready cmd_valid cmd_data[*] sts_ready core_rst_n}]
set core_outputs [get_ports {fill*_ready wb*_valid wb*_data[*] wb*_row[*] wb*_operand[*] wb*_beat[*] cmd_ready sts_valid sts_data[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING_CLK PORTS
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]

# SCAN PORTS
# Chain 7 of each partition and top chain 71 are on ring_clk, the other chains on core_clk.
set ring_chains {7 15 23 31 39 47 55 63 71}
for {set chain 0} {$chain < 72} {incr chain} {
    set outside [expr {$chain in $ring_chains ? $ring_outside : $core_outside}]
    set_input_delay {*}$outside -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# CLOCK DOMAIN CROSSINGS
# Both clocks run at 100 MHz in shift but stay asynchronous; chains never cross between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
