# Floorplan stage: outline, macros, rows and taps, supply grid, pins
source flow/lib/common.tcl
source flow/lib/outline.tcl
source flow/lib/scan.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl

read_libraries
load_netlist
read_sdc [flow_env FLOW_SDC]

source flow/[flow_env FLOW_BLOCK]/floorplan.tcl

# every supply shape joined
check_power_grid -net VDD
check_power_grid -net VSS

# scan flip-flops in place of the plain ones
if {!$design(frozen_netlist)} {
  swap_scan_flops
}

report_design_area
save_stage floorplan
