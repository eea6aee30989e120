# ECO stage: setup, hold and limits repaired on the routed design with
# extracted wires, then routed and extracted again
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/hb_census.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl
source flow/[flow_env FLOW_BLOCK]/clock.tcl
source flow/[flow_env FLOW_BLOCK]/eco.tcl

read_libraries
load_stage route
read_constraints_after_tree
set_layer_parasitics
set_dont_use $design(dont_use)

# Repair sizes cells, buffers and swaps no logic, so that every logic cell of
# synthesis stays and the connectivity check can compare each one
set_opt_config -keep_logic 1
if {[flow_generation] eq "1.1"} {
  unset_dont_use $design(hold_cells)
}
hb_record_load route
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

set rules $design(platform)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_round eco 1_routed both
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Sign-off's extraction reads a few slews at SS some percent above the
# flow's, on hold buffers that drive SRAM pins; repair holds them under a
# tighter limit
if {[info exists design(eco_max_transition_ps)]} {
  set_max_transition $design(eco_max_transition_ps) [current_design]
}

if {[flow_generation] eq "1.1"} {
  # release 1.1: setup, limits and hold in one call, HB cells free
  hb_repair eco repair_routed_timing mixed {
    repair_routed_timing -rounds $design(eco_rounds) \
      -setup_margin $design(eco_setup_margin) -hold_margin $design(eco_hold_margin) \
      -extract_args [list -ext_model_file $rules]
  }
} else {
  # Setup and limits first, with the HB cells barred; then hold with them
  # free, in a call whose setup moves are held to threshold swaps, which
  # cannot make an HB cell
  hb_repair eco repair_routed_timing_setup setup {
    repair_routed_timing -rounds $design(eco_rounds) -skip_hold \
      -setup_margin $design(eco_setup_margin_1_3) -hold_margin $design(eco_hold_margin) \
      -extract_args [list -ext_model_file $rules]
  }
  unset_dont_use $design(hold_cells)
  hb_repair eco repair_routed_timing_hold hold {
    repair_routed_timing -rounds $design(eco_rounds) -skip_design -repair_args {-sequence vt_swap} \
      -setup_margin $design(eco_setup_margin_1_3) -hold_margin $design(eco_hold_margin) \
      -extract_args [list -ext_model_file $rules]
  }
  set_dont_use $design(hold_cells)
}

# The repair ends on an extraction, which drops the router's patches: they
# come back from one more pass of the router over the standing wires.
detailed_route -output_drc [stage_dir eco]/drc.rpt -verbose 1
check_placement
save_stage eco
hb_record_save eco
file copy -force [file join [stage_dir cts] scan_chains.txt] [file join [stage_dir eco] scan_chains.txt]

extract_parasitics -for_timing -ext_model_file $rules
report_round eco 2_repaired both
report_check_types -max_slew -max_capacitance -max_fanout -violators
