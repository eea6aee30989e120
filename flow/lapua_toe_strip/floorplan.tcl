# Lapua-TOE strip revision: the base outline less whole rows off the north edge

# The base outline comes from the same netlist, so west, east and south pins
# land on the base coordinates; only the north edge and its pins move down.
set outline [compute_outline]
set strip [dict get $outline strip_height]
dict set outline die_height [expr {[dict get $outline die_height] - $strip}]
dict set outline core_y1 [expr {[dict get $outline core_y1] - $strip}]
dict set outline band_rows [expr {[dict get $outline band_rows] - [dict get $outline strip_rows]}]

source flow/lapua_toe/floorplan.tcl
