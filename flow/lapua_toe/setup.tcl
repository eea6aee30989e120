# Lapua-TOE block settings

set design(top) lapua_toe
set design(name) lapua_toe
set design(platform) $::env(FLOW_HOME)/platforms/asap7

# libraries
set design(vts) {L SL}
set design(corner) SS
set design(macros) {fakeram_256x128 fakeram7_256x256}
set design(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* *_SRAM}
set design(site) asap7sc7p5t
set design(tap_cell) TAPCELL_ASAP7_75t_L
set design(physical_cells) {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Routing layers: M8 and M9 are kept for the supply mesh, and M1 serves only
# for pin access. Global routing keeps a quarter of each layer's tracks free.
set design(signal_layers) M2-M7
set design(clock_layers) M4-M7
set design(route_adjustment) 0.25
set design(route_setup_margin) 5
set design(pin_layers_vertical_edges) {M4 M6}
set design(pin_layers_horizontal_edges) {M5 M7}

# Outline, frozen with the RTL (die width and height in um): the figures that
# the synthesized cell area gave at the 40% starting utilization and an
# outline twice as wide as tall. The floorplan takes them as they stand; the
# utilization is reported against them. Flip-flops count at their scan twins'
# area until the swap.
set design(die_size) {294.84 147.42}
set design(scan_twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set design(core_margin) {2.16 1.08 1.08 1.08}

# West and east band pins are spread up to this height (um) in both
# revisions, so a taller strip moves none of them. Release 1.0 derived it from
# a sixteenth of the base height plus a 2 um margin (147.42 - 9.21375 - 2.0);
# the figure is kept to the last digit, since 136.206 moves two pins by a track.
set design(side_pin_top) 136.20625

# macro row: context banks west, payload buffer east
set design(context_master) fakeram_256x128
set design(payload_master) fakeram7_256x256
set design(context_pin_channel) 2.16
set design(payload_pin_channel) 4.32
set design(back_channel) 0.54
set design(middle_channel) 4.32
set design(macro_halo) {2.7 0.54}
set design(row_min_width) 14.0
set design(tap_distance) 25

# supply grid
set design(pdn_strap_pitch) 10.8
set design(pdn_mesh_pitch) 21.6

# ports by edge, in order along the edge (south to north, west to east)
set design(west_ports) {s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tvalid s_axis_tready}
set design(east_band_ports) {m_dlv_tdata m_dlv_tkeep m_dlv_tlast m_dlv_tuser m_dlv_tvalid m_dlv_tready}
set design(east_row_ports) {m_punt_tdata m_punt_tkeep m_punt_tlast m_punt_tuser m_punt_tvalid m_punt_tready m_ack_tdata m_ack_tvalid m_ack_tready}
set design(north_ports) {ring_i_data ring_i_valid ring_i_sof ring_o_sof ring_o_valid ring_o_data}
set design(south_ports) {scan_in scan_en rst_n clk ring_clk ring_rst_n scan_out}

# The base revision starts from synthesis: flip-flops are swapped for their
# scan twins, chains stitched and ports buffered in this flow.
set design(frozen_netlist) 0

# Scan: chains by clock port, stitched by placement. First stages of the
# synchronizers are matched by name and kept off the chain ends.
set design(scan_enable) scan_en
set design(scan_in) scan_in
set design(scan_out) scan_out
set design(scan_chains) {clk {0 1 2 3 4 5 6} ring_clk {7}}
set design(scan_stripe) 2.16
set design(sync_first_stage) {\.stage1(\$|\[|$)}

# placement
set design(place_density) 0.55
set design(place_seed) 1
set design(place_setup_margin) 0
set design(max_fanout) 24

# Final: filler of every width, so that each row is filled to its ends. The
# kit has no layout for the SRAM macros.
set design(filler_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set design(gds_allow_empty) {fakeram.*}
