# The committed constraints of a mode as they apply to the hand-off netlist,
# written port by port for the Liberty check. The netlist is read alone, not
# the database, and the SDC as committed, with its driving cells: the check
# learns from this file which ports are timed against which clock.
source flow/lib/common.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl

set handoff [flow_env HANDOFF_DIR]
set sdc [flow_env HANDOFF_SDC]
set output [flow_env HANDOFF_PORTS_SDC]
set name $design(name)
if {[info exists ::env(HANDOFF_NAME)] && $::env(HANDOFF_NAME) ne ""} {
  set name $::env(HANDOFF_NAME)
}

read_libraries
read_verilog [file join $handoff netlist $name.v]
link_design $design(top)
read_sdc $sdc
file mkdir [file dirname $output]
write_sdc $output
puts "handoff: $sdc on the hand-off netlist written to $output"
