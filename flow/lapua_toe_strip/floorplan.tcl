# Lapua-TOE strip revision: the base outline less whole rows off the north edge

# The base outline is worked out from the same frozen figures, so west, east
# and south pins land on the base coordinates; only the north edge and its
# pins move down.
set outline [compute_outline]
set strip [expr {$design(strip_rows) * [dict get $outline row_height]}]
dict set outline die_height [expr {[dict get $outline die_height] - $strip}]
dict set outline core_y1 [expr {[dict get $outline core_y1] - $strip}]
dict set outline band_rows [expr {[dict get $outline band_rows] - $design(strip_rows)}]
lassign $design(strip_die_size) strip_width strip_height
if {abs([dict get $outline die_width] - $strip_width) > 1e-6 || abs([dict get $outline die_height] - $strip_height) > 1e-6} {
  error "flow: the strip outline comes out as [dict get $outline die_width] x [dict get $outline die_height] um, not the frozen $strip_width x $strip_height um"
}

source flow/lapua_toe/floorplan.tcl
