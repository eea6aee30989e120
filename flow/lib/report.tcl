# Timing and congestion of a saved stage, at the slow corner
source flow/lib/common.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl
set stage [flow_env FLOW_STAGE]

read_libraries
load_stage $stage
read_sdc [flow_env FLOW_SDC]
set_layer_parasitics
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
estimate_parasitics -placement

set report_dir [stage_dir $stage]
set summary [open $report_dir/timing.txt w]

# worst setup slack per path group: one per clock, and the bounded paths
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] {
  puts $summary [format "wns_ps {%s} %.1f" [$path path_group_name] [get_property $path slack]]
}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  if {[llength [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]] == 0} {
    error "report: no setup path in clock $clock"
  }
}
# The command gives seconds, not the library's picoseconds
puts $summary [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $report_dir/worst_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/worst_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area

# congestion from a trial global route, not kept
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
