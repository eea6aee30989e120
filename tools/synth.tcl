# Synthesis of lapua_toe at the slow corner
# Words: OUT_DIR THREADS PARAMETERS SOURCES.. (PARAMETERS: NAME=VALUE list, or "-")
lassign $argv out_dir threads parameters
set sources [lrange $argv 3 end]
set top lapua_toe
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Libraries: LVT first, since the first sets the units (ps, fF), then SLVT, macros last
set cell_libs {}
foreach vt {LVT SLVT} {
  set found [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
  if {[llength $found] != 5} {
    error "expected 5 $vt SS libraries in $lib_dir, found [llength $found]"
  }
  lappend cell_libs {*}$found
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib]
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Cells kept out
# Flip-flops are mapped to DFFHQN only, since each has an SDFH twin with the
# same pins and QN polarity; the scan swap after floorplan relies on that.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers as written
# Sign-off pairs the netlist's registers with the RTL's, so constant and
# equal registers are kept and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Hierarchy for counting by unit
set_keep_hierarchy -all -across

# Sources
set rtl_options [list -top $top]
if {$parameters ne "-"} {
  foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
  }
}
read_rtl {*}$rtl_options {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff flow/constraints/lapua_toe.func.sdc

# Port budgets count from the mean clock arrival at the registers, as in
# sign-off, so clocks arrive at zero here rather than after an estimated tree
set_clock_latency 0 [get_clocks {clk ring_clk}]

# Instantiated clock gates stay, whatever their enables
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates] == 0} {
  error "no clock gate instances found"
}
foreach gate $gates {
  if {![string match ICG* [get_property $gate ref_name]]} {
    error "[get_full_name $gate] is no clock gate cell"
  }
}
set_dont_touch $gates

# Build
synthesize -effort medium -stages $out_dir/stages

# Netlist and records
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_check_types > $out_dir/design_rules.txt
report_checks -path_count 20 -digits 1 > $out_dir/worst_paths.txt
foreach clock {clk ring_clk} {
  report_checks -to [get_clocks $clock] -path_count 1 -format end -digits 1 > $out_dir/worst_$clock.txt
}
