# RELEASE 2.0, THE 1.0 GHZ GRADE
# The partition's constraints of release 1.1 with core_clk at 1,000 ps and its port budgets
# derived again from the top's arrivals at that period (doc/integration.rst, "Partition
# budgets of release 2.0").
set func_period 1000

# MODE
# Sign-off names the mode in SIGNOFF_MODE (func or shift). Synthesis and layout time func.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
set shift_mode [expr {$sdc_mode eq "shift"}]

# CLOCKS
set core_period [expr {$shift_mode ? 10000 : $func_period}]
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
set test_level $shift_mode

# scan_en is low in func and high in shift.
set_case_analysis $test_level [get_ports scan_en]

# test_mode is low in func and high in shift.
set_case_analysis $test_level [get_ports test_mode]

# Both resets are held inactive while the chains shift. Without this the reset ports, which
# carry the shift budget of 4 ns, would be held to the one-period bound of the crossings.
if {$shift_mode} {
    set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, since the top times its own.
if {![info exists ::sdc_ideal_inputs]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

if {$shift_mode} {
    set from_slice 4000
    set from_cluster 4000
    set from_port_ready 4000
    set to_slice 4000
    set to_cluster 4000
    set ring_budget 4000
    set scan_budget 4000
} else {
    set from_slice 350          ;# top register slice, then top wiring
    set from_cluster 600        ;# cluster port passed through unregistered, 571 ps flat
    set from_port_ready 680     ;# wbN_ready through the write-back slice, 672 ps flat
    set to_slice 350
    set to_cluster 650          ;# AND gate at the top, then the cluster port
    set ring_budget 3000
    set scan_budget 350
}

# CORE_CLK INPUTS
set slice_inputs [get_ports {fill_valid fill_data[*] fill_row[*] fill_operand[*] fill_beat[*] wb_taken step_arm core_rst_n}]
set_input_delay {*}$core_outside -max $from_slice $slice_inputs
set_input_delay {*}$core_outside -min 0 $slice_inputs

set cluster_inputs [get_ports {fill_peek_valid fill_peek_row[*]}]
set_input_delay {*}$core_outside -max $from_cluster $cluster_inputs
set_input_delay {*}$core_outside -min 0 $cluster_inputs

set_input_delay {*}$core_outside -max $from_port_ready [get_ports wb_ready]
set_input_delay {*}$core_outside -min 0 [get_ports wb_ready]

# CORE_CLK OUTPUTS
set slice_outputs [get_ports {wb_valid wb_data[*] wb_row[*] wb_operand[*] wb_beat[*] step_done busy fill_error param_error}]
set_output_delay {*}$core_outside -max $to_slice $slice_outputs
set_output_delay {*}$core_outside -min 0 $slice_outputs

set cluster_outputs [get_ports fill_ready]
set_output_delay {*}$core_outside -max $to_cluster $cluster_outputs
set_output_delay {*}$core_outside -min 0 $cluster_outputs

# RING_CLK PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

# The ring reset comes from a register of the top's reset pipeline, like core_rst_n.
set_input_delay {*}$ring_outside -max $from_slice [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set ring_scan_budget [expr {$shift_mode ? $scan_budget : $ring_budget}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# STATIC INPUTS
# part_id is tied at the top, differently in each copy, and never changes while the clocks
# run. It has no clock, and its paths are only bounded to one core period.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {part_id[*]}]

# CLOCK CROSSINGS
# core_clk and ring_clk are asynchronous. Each crossing enters a sync_2ff, or is a word that
# stays stable until a synchronized flag lets it be read.

# Core to ring: bounded to one core period without clock latency.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring: no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core: bounded to one core period without clock latency.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core: no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
