# Lapua-TOE strip revision: the base outline less whole rows off the north edge

# The base outline is worked out again from the cell area that sized it, so
# west, east and south pins land on the base coordinates; only the north edge
# and its pins move down.
set base [read_outline_record $design(base_outline_file)]
set outline [compute_outline [dict get $base cell_area_um2]]
foreach key {die_width die_height band_rows strip_rows} {
  if {abs([dict get $outline $key] - [dict get $base $key]) > 1e-6} {
    error "flow: the base outline's $key comes out as [dict get $outline $key], not [dict get $base $key]"
  }
}
set strip [dict get $outline strip_height]
dict set outline die_height [expr {[dict get $outline die_height] - $strip}]
dict set outline core_y1 [expr {[dict get $outline core_y1] - $strip}]
dict set outline band_rows [expr {[dict get $outline band_rows] - [dict get $outline strip_rows]}]

source flow/lapua_toe/floorplan.tcl
