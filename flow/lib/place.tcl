# Placement stage: timing-driven global placement, repair, legalization
source flow/lib/common.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl

read_libraries
load_stage floorplan
read_sdc [flow_env FLOW_SDC]
set_layer_parasitics
set_dont_use $design(dont_use)
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# global placement
global_placement -timing_driven -density $design(place_density)

# electrical repair, then legal places
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

save_stage place
