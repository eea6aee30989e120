# Placement stage: timing-driven placement, chains stitched by its order,
# repair and legalization at the slow corner
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/timing.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl

read_libraries
load_stage floorplan
read_flow_constraints
set_layer_parasitics
set_dont_use $design(dont_use)

# Repair sizes cells, buffers and swaps no logic, so that every logic cell of
# synthesis stays and the connectivity check can compare each one
set_opt_config -keep_logic 1
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# Timing-driven placement. The placer's own buffering strung the bank select
# into a chain of 40 buffers, so it leaves the netlist alone and repair
# builds fanout trees after it.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $design(place_density) \
  -random_seed $design(place_seed)

# Chains stitched in the order of this placement, so that neighbours in a
# chain share a clock leaf and its hold needs no delay cells. A frozen
# netlist keeps the chains it was stitched with, and their record.
set chain_file [file join [stage_dir place] scan_chains.txt]
if {$design(frozen_netlist)} {
  file copy -force $design(frozen_chain_file) $chain_file
} else {
  stitch_scan_chains $chain_file
}
estimate_parasitics -placement
report_round place 1_global

# port buffers and electrical repair; scan_en gets its tree here
if {!$design(frozen_netlist)} {
  buffer_ports
}
set_max_fanout $design(max_fanout) [current_design]
repair_design
detailed_placement
estimate_parasitics -placement
report_round place 2_repair_design

# setup repair
repair_timing -setup -setup_margin $design(place_setup_margin)
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
report_round place 3_repair_timing

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage place
