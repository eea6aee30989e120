# Synthesis of an ECO's patch module at the slow corner, with the flow's
# libraries and cells kept out
# Words: OUT_DIR THREADS TOP SDC SOURCES..
lassign $argv out_dir threads top sdc
set sources [lrange $argv 4 end]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Libraries: LVT first, since the first sets the units (ps, fF), then SLVT
set cell_libs {}
foreach vt {LVT SLVT} {
  set found [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
  if {[llength $found] != 5} {
    error "expected 5 $vt SS libraries in $lib_dir, found [llength $found]"
  }
  lappend cell_libs {*}$found
}
read_liberty {*}$cell_libs

# Cells kept out, as in the block's synthesis; the patch holds no flip-flop
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
}

# Its ports join nets of the routed block: no port buffers, no constants
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_rtl -top $top {*}$sources
read_sdc $sdc

synthesize -effort high

write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -digits 1 > $out_dir/worst_paths.txt
