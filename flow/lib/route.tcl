# Routing stage: global route judged for overflow, repair on its wires,
# detailed route, antenna check
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/hb_census.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl
source flow/[flow_env FLOW_BLOCK]/clock.tcl
source flow/[flow_env FLOW_BLOCK]/eco.tcl

read_libraries
load_stage cts
read_constraints_after_tree
set_layer_parasitics
set_dont_use $design(dont_use)

# Repair sizes cells, buffers and swaps no logic, so that every logic cell of
# synthesis stays and the connectivity check can compare each one
set_opt_config -keep_logic 1
# Release 1.1's flow frees the HB cells for the setup repair too; from 1.3
# only the hold repair gets them
if {[flow_generation] eq "1.1"} {
  unset_dont_use $design(hold_cells)
}
hb_record_load cts
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $design(route_adjustment)

# Global route. It fails on overflow; the congestion report is read before
# detailed routing.
set report_dir [stage_dir route]
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion_1_global.rpt -verbose
estimate_parasitics -global_routing
report_round route 1_global both

# repair on the global routes, then the routes again
set setup_margin $design(route_setup_margin)
if {[flow_generation] ne "1.1"} {
  set setup_margin $design(route_setup_margin_1_3)
}
hb_repair route repair_timing_setup setup {
  repair_timing -setup -setup_margin $setup_margin
}
if {[flow_generation] ne "1.1"} {
  unset_dont_use $design(hold_cells)
}
hb_repair route repair_timing_hold hold {
  repair_timing -hold -hold_margin $design(hold_margin)
}
if {[flow_generation] ne "1.1"} {
  set_dont_use $design(hold_cells)
}
detailed_placement
check_placement
global_route -congestion_report_file $report_dir/congestion_2_repair.rpt -verbose
estimate_parasitics -global_routing
report_round route 2_repair both

# detailed route
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules, so this reports nothing to
# mend; it stays so that a kit with rules gets the check.
check_antennas -report_file $report_dir/antenna.rpt

# Extraction drops the router's patches, so the database is written first.
# The chain file goes beside the netlist, for the scan flush.
save_stage route
hb_record_save route
file copy -force [file join [stage_dir cts] scan_chains.txt] [file join [stage_dir route] scan_chains.txt]
extract_parasitics -for_timing -ext_model_file $design(platform)/rcx_patterns.rules
report_round route 3_detailed both
report_check_types -max_slew -max_capacitance -max_fanout -violators
