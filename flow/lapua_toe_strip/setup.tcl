# Lapua-TOE strip revision: the base settings on a shorter outline
source flow/lapua_toe/setup.tcl

set design(name) lapua_toe_strip

# The base's scan-inserted netlist, with its chains and port buffers, is
# reimplemented as it stands
# (FLOW_BASE_BUILD may name another build of the base, for a trial).
set design(frozen_netlist) 1
set design(base_build) build/lapua_toe
if {[info exists ::env(FLOW_BASE_BUILD)] && $::env(FLOW_BASE_BUILD) ne ""} {
  set design(base_build) $::env(FLOW_BASE_BUILD)
}
set design(frozen_chain_file) $design(base_build)/place/scan_chains.txt

# The strip outline: the base outline (design(die_size)) less whole rows off
# the north edge. 37 rows is the fewest that bring the starting utilization to
# 48%; a sixteenth of the height (34 rows) gave 47.50% and 36 rows 47.86%.
set design(strip_rows) 37
set design(strip_die_size) {294.84 137.43}

# Supply: an extra M5 pair at the west end of the rows east of the payload
# macros. The strip's whole sign-off run of 2026-12-20 16:11 read 3.07% of
# static drop on VDD there (19.4 mV at x 223.56, y 73.71 um), where the rows
# start 0.3 um past the regular pair at 222.48 um, which lies in the halo
# and feeds no rail.
set design(pdn_extra_m5_x) {224.16}
