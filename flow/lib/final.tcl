# Final stage: filler in every row, the final database, DEF, netlist and GDS,
# then timing on extracted wires
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/hb_census.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl
source flow/[flow_env FLOW_BLOCK]/clock.tcl

read_libraries
load_stage eco
read_constraints_after_tree
set_layer_parasitics

# filler; the cells carry no metal but their rails, so the wires stay clean
filler_placement $design(filler_cells)
global_connect
check_placement

set directory [stage_dir final]
file mkdir $directory
detailed_route -check_only -output_drc $directory/drc.rpt
set faults [check_wiring]
puts "final: $faults wiring faults"
save_stage final
hb_record_load eco
hb_record_save final
file copy -force [file join [stage_dir cts] scan_chains.txt] $directory/scan_chains.txt
write_sdc $directory/$design(name).sdc

# GDS: the kit's cell layouts, LVT and SLVT, merged at run time. The kit has
# no layout for the SRAM macros, which stay empty cells.
set cell_gds {}
foreach vt $design(vts) {
  lappend cell_gds $design(platform)/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
write_gds -tech $design(platform)/KLayout/asap7.lyt -cells $cell_gds -allow_empty $design(gds_allow_empty) \
  $directory/$design(name).gds

# timing and parasitics for hand-off
extract_parasitics -for_timing -ext_model_file $design(platform)/rcx_patterns.rules
write_spef $directory/$design(name).spef
report_round final 1_final both
report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/electrical.rpt
report_design_area
