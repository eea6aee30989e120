# Lapua-TOE clock trees: clk and ring_clk from the south pins

# tree cells, LVT; the wires are estimated on M5, where the trunks run
set design(cts_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set design(cts_root_buffer) BUFx24_ASAP7_75t_L

# The designed top (flow generation 1.3): the root buffer of clk, placed by
# the clock stage at the foot of the band above the middle channel, where
# the port's wire comes up the channel that takes no cells; the point is
# derived from the floorplan's figures (flow/lib/clock_top.tcl), so both
# revisions get the same. Port, root master and root name.
set design(clock_roots) {clk BUFx24_ASAP7_75t_L clk_root}
set design(cts_wire_layer) M5
set design(cts_sink_cluster_size) 20
set design(cts_sink_cluster_diameter) 30

# Sign-off holds registers on port paths to 30 ps of the mean arrival, so the
# builder gets no room to spend skew on timing.
set design(cts_max_skew) 25

# The SRAMs' clock pins are taken off clk for the build, and each is then
# driven by a twin of the nearest leaf buffer of the ungated tree, so that it
# is clocked with the registers around it rather than ahead of them.
set design(macro_clock_pin) clk
set design(macro_clock_port) clk

# Each twin is then moved up the tree, at most this many levels, and sized,
# so that its SRAM is clocked this far ahead of the registers that launch
# into it at the fast corner (backend document, "SRAM clock schedule")
set design(macro_clock_levels) 3
set design(macro_clock_offset_ps) 20
# From flow generation 1.3 a twin stands at the driver of the net it taps
# where that brings its SRAM within this much of the schedule (else at the
# SRAM's pin), so that the tapped net carries one input, not the wire
set design(macro_clock_tolerance_ps) 5

# repair after the tree
set design(timing_corners) {SS FF}
set design(cts_setup_margin) 10
set design(hold_margin) 4
set design(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
