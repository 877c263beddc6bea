source /opt/signoff/sdc.tcl

set_units -time ps -capacitance fF

# clocks
# The tester drives both clocks with their rising edges together, so they are timed as one synchronous
# pair, for setup and hold on their propagated trees. Chain 7 passes from the ring flops to the core flops
# through the lockup latch on ring_clk, which opens on the falling edge and so leaves the first core flop
# about half a period of setup and of hold. The handshake paths between the two clocks are timed the same
# way, and hold repair in shift mends those that the two trees leave short.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en is high in shift, so every clock gate is open and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in shift, so every SRAM chip enable is held low
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have one typical view each, so they get 10% on both sides
foreach memory {fakeram_256x64 fakeregfile_32x46 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# core ports
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast scan_out*}]
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# ring ports
# Chain 7 starts with the ring-domain flops, so its scan input is timed against ring_clk.
set ring_inputs [get_ports {ring_in_data* ring_in_valid scan_in[7]}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# synchronizer inputs
# In shift the first stages of the handshake synchronizers take their scan inputs, so the level from the
# other clock on their D pins captures nothing. Their hold is not checked, so that no hold buffer comes
# between the sending flop and the first stage.
set_false_path -hold -to [get_pins {u_cfg_regs/u_sync_req/stage1$_DFF_P_/D u_cfg_regs/u_sync_ack/stage1$_DFF_P_/D}]

# resets
# In shift the raw resets are held still and get the same budget as every other port, so they are timed
# against their own clocks with hold kept.
set_input_delay {*}$core_edge -max 5000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$ring_edge -max 5000 [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]
