# Lapua-TOE floorplan: SRAM row along the south edge, logic band above it

# The strip revision hands in its own outline
if {![info exists outline]} {
  set outline [compute_outline]
}
report_outline $outline
file mkdir [stage_dir floorplan]
write_outline_record $outline [file join [stage_dir floorplan] outline.txt]

# die, core and rows
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]
initialize_floorplan -site $design(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [dict get $outline core_x0] [dict get $outline core_y0] \
                   [dict get $outline core_x1] [dict get $outline core_y1]]
source $design(platform)/openRoad/make_tracks.tcl

# macro row: context banks west, payload buffer east, each pair's pins facing its channel
place_macro_row $outline

# Rows are cut around the macros and dropped in the channels, which are
# narrower than a tapped row needs; the band above the macros keeps its rows
# right to the halo so hold buffers can sit next to the pin channels.
lassign $design(macro_halo) halo_x halo_y
tapcell -distance $design(tap_distance) \
  -tapcell_master $design(tap_cell) -endcap_master $design(tap_cell) \
  -halo_width_x $halo_x -halo_width_y $halo_y \
  -row_min_width $design(row_min_width)
block_channels $outline

# supply grid
source flow/lib/pdn.tcl

# pins
set band_bottom [expr {[dict get $outline band_y0] + 1.0}]
set side_top [dict get $outline side_pin_top]
set row_bottom [expr {[dict get $outline macro_y] + 1.0}]
set row_top [expr {[dict get $outline macro_top] - 0.5}]
lassign $design(pin_layers_vertical_edges) side_low side_high
lassign $design(pin_layers_horizontal_edges) edge_low edge_high

# west: segment input, in the band
place_edge_pins [ports_in_order $design(west_ports)] west $band_bottom $side_top \
  [list $side_low $side_high] $outline

# East: delivered stream in the band, punt and ACK streams on the rows east of
# the payload pair. Without those rows the macros reach the edge and block M4.
place_edge_pins [ports_in_order $design(east_band_ports)] east $band_bottom $side_top \
  [list $side_low $side_high] $outline
set east_row_layers [list $side_low $side_high]
if {[dict get $outline east_width] == 0} {
  set east_row_layers [list $side_high]
}
place_edge_pins [ports_in_order $design(east_row_ports)] east $row_bottom $row_top \
  $east_row_layers $outline

# north: ring in and out, centred
set ring_span 90.0
set ring_from [expr {($die_width - $ring_span) / 2}]
place_edge_pins [ports_in_order $design(north_ports)] north $ring_from [expr {$ring_from + $ring_span}] \
  [list $edge_low $edge_high] $outline

# south: clocks, reset and scan up the middle channel
lassign [dict get $outline middle] kind middle_x0 middle_x1
place_edge_pins [ports_in_order $design(south_ports)] south [expr {$middle_x0 + 0.3}] [expr {$middle_x1 - 0.3}] \
  [list $edge_low $edge_high] $outline

check_pins_placed
