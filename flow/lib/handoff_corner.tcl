# Hand-off views of one corner, in a layout tool run that loads that corner alone:
# the flow's own extraction as SPEF, and the block's Liberty timing model in
# the functional mode. With several corners loaded, a model takes the slow
# corner's clock-to-output at the fast one too, so each corner has its own run.
source flow/lib/common.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl

set handoff [flow_env HANDOFF_DIR]
set corner [flow_env HANDOFF_CORNER]
set sdc [flow_env HANDOFF_SDC]
# the files take the level's name: an ECO level's database holds its
# released level's design
set name $design(name)
if {[info exists ::env(HANDOFF_NAME)] && $::env(HANDOFF_NAME) ne ""} {
  set name $::env(HANDOFF_NAME)
}

# one corner: read_libraries reads the corners of design(timing_corners)
set design(timing_corners) [list $corner]
read_libraries
read_db [file join $handoff layout $name.odb]

# The constraints as after the tree: port budgets from the mean arrival at
# the registers, clocks propagated. The SDC is the functional one with no
# driving cell on the clock ports.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_parasitics

# the flow's extraction, as in the final stage
extract_parasitics -for_timing -ext_model_file $design(platform)/rcx_patterns.rules

foreach folder {spef lib} {
  file mkdir [file join $handoff $folder]
}
write_spef [file join $handoff spef $name.$corner.spef]

# the constraints as this run read them, beside the model they made
write_sdc [file join $handoff lib $name.func.$corner.sdc]
# The cell takes the module's name, as the LEF macro and the GDS top cell do
write_timing_model -library_name ${name}_$corner -cell_name $design(top) [file join $handoff lib $name.$corner.lib]

puts "handoff: $name $corner: SPEF and timing model written"
