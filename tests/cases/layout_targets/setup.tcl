# Settings of the small layout-target case: one mirrored pair, two chains
set design(macro_halo) {2.7 0.54}
set design(row_min_width) 14.0
set design(context_master) fakeram_256x128
set design(payload_master) fakeram7_256x256
set design(side_pin_top) 83.05
set design(west_ports) {w_in}
set design(east_band_ports) {e_out}
set design(east_row_ports) {}
set design(north_ports) {n_in}
set design(south_ports) {scan_in scan_en clk ring_clk scan_out}
set design(scan_in) scan_in
set design(scan_out) scan_out
set design(scan_chains) {clk {0} ring_clk {1}}
set design(sync_first_stage) {\.stage1(\$|\[|$)}
set design(signal_layers) M2-M7
set design(clock_layers) M4-M7
