source /opt/signoff/sdc.tcl

set_units -time ps -capacitance fF

# clocks
# The grade sets the core period in ps: 1000 for the 1,000 MHz grade, 1111 for 900 MHz.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en is low in functional mode, so every clock gate follows its enable and every scan flop its D input
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode, so the SRAM chip enables follow the logic
set_case_analysis 0 [get_ports test_mode]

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
set_load 5 [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_load 10 [get_ports {ring_out_* scan_out*}]

# window and result streams
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 450 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 450 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# ring and core crossing
# The only paths between the clocks are the configuration handshake, whose held data is stable for at least
# two core cycles before the synchronized request is seen. Bound them to nine tenths of a core period
# (900 ps at 1,000 MHz, 1000 ps at 900 MHz) and drop hold.
set crossing_bound [expr {round(0.9 * $core_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and read data go back the same way and are held until the ring side has copied them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
# Both resets are asynchronous outside the block and enter only two-flop synchronizers in their own domain.
# Bound the wire to the first stage like the crossings and drop hold, because the second stage absorbs a
# late or early edge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring reset, as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# scan ports
# Scan data moves only in shift, where its budgets are held. In functional mode the ports keep a small
# budget at the core clock, so the paths to and from the chains stay timed.
set_input_delay {*}$core_edge -max 100 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 100 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
