if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl

# core clock, 1.2 GHz
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the derate
set typical_only [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# clock crossings
# Register writes and reads cross by a four-phase handshake, with the request and
# acknowledge through two-flop synchronizers and the operands held until the
# synchronized edge is seen. The bound stays 1 ns, as in the 1.0 GHz grade: the
# operands are taken two synchronizer stages, at least 1.67 ns, after they are
# launched.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring side into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks have no phase relation, so hold across the handshake is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# likewise from the ring side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and ring_rst_n change at any time and reach only the first stage of their
# own reset synchronizer. The bound keeps that wire short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the resets are asynchronous at the port, so hold against a clock means nothing
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# reset ports
# Each reset gets an arrival at its own clock, which gives the bound above a
# start. The bound holds the wire, not this delay.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# samples from the decimator, west edge
set samples_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$core -max 400 $samples_in
set_input_delay {*}$core -min 0 $samples_in
set_output_delay {*}$core -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# results to the positioning engine, east edge
set_input_delay {*}$core -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set results_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core -max 500 $results_out
set_output_delay {*}$core -min 0 $results_out

# register ring, north edge
set ring_in [get_ports {ring_in_data[*] ring_in_strobe}]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_data[*] ring_out_strobe}]
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan, south edge
# Half the core period, as in the 1.0 GHz grade. scan_en stays free in this
# mode, so that the flow times and repairs the shift paths at the core clock as
# well.
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 417 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_input_delay {*}$ring -max 417 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 417 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_output_delay {*}$ring -max 417 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
