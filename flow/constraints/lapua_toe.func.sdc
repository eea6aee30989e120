# Lapua-TOE functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Scan shift off: clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports s_axis_tready]
set_load 8 [get_ports {m_dlv_t* m_punt_t* m_ack_t*} -filter "direction == output"]
set_load 4 [get_ports {ring_o_* scan_out*}]

source /opt/signoff/sdc.tcl

# West segment input
set core [at_mean_arrival clk]
set west_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 450 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# East streams
set east_in [get_ports {m_dlv_tready m_punt_tready m_ack_tready}]
set east_out [get_ports {m_dlv_t* m_punt_t* m_ack_t*} -filter "direction == output"]
set_input_delay {*}$core -max 500 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 500 $east_out
set_output_delay {*}$core -min 0 $east_out

# Register ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_i_*}]
set ring_out [get_ports {ring_o_*}]
set_input_delay {*}$ring -max 1600 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 1600 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
# The ring side's reset comes from the ring master with the ring ports'
# budget, and enters the ring domain through a two-flop synchronizer
set_input_delay {*}$ring -max 1600 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Reset and scan ports; chain 7 holds ring_clk flip-flops
set core_misc [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 500 $core_misc
set_input_delay {*}$core -min 0 $core_misc
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Clock-domain crossings
# clk and ring_clk are asynchronous and meet only at the ring node's Gray-coded
# FIFOs and two-flop synchronizers: bound the transfer to one core period
# instead of timing it against an unrelated edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across the crossings has no meaning between unrelated edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Reset input of the clk side
# rst_n is asserted asynchronously and enters the clk domain through a
# two-flop synchronizer, so it gets a delay bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
