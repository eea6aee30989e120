# Trials of the clk tree's top on a placed database, judged at the tree
# stage (run record "Clock tree of both revisions", section "Trials at the
# tree stage"). Not part of the flow. Run from the repository's root:
#   FLOW_GENERATION=1.3 FLOW_BLOCK=lapua_toe_strip FLOW_BUILD=build/lapua_toe_strip \
#   FLOW_SDC=flow/constraints/lapua_toe.func.sdc EXP_MODE=srcroot EXP_NOROOT=1 \
#   EXP_PLACE_DB=build/lapua_toe_strip/place/lapua_toe_strip.odb EXP_OUT=DIR \
#   laypnr -threads 4 -no_splash -exit runs/trials/clock_top_trial.tcl
# EXP_MODE: builder (release 1.1: tree from the port), clknets (root placed
# by hand, -clk_nets on its net: the 725 ps trial), clknets_all (the same
# with every clock gate's net listed), srcroot (root placed, the clock taken
# from its output for the build; EXP_NOROOT drops -root_buf, EXP_EXTRA and
# EXP_CLUSTER change the builder's options), dtroot (root placed and kept
# with set_dont_touch, tree from the port).
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/timing.tcl
source flow/lib/outline.tcl
source flow/lib/clock_top.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl
source flow/[flow_env FLOW_BLOCK]/clock.tcl
set mode $::env(EXP_MODE)
read_libraries
read_db $::env(EXP_PLACE_DB)
read_flow_constraints
set_layer_parasitics
set_wire_rc -clock -layer $design(cts_wire_layer)
set_dont_use $design(dont_use)
set_opt_config -keep_logic 1
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { [$inst findITerm clk] disconnect }
}
set opts [list -buf_list $design(cts_buffers) -root_buf $design(cts_root_buffer) \
  -sink_clustering_size $design(cts_sink_cluster_size) \
  -sink_clustering_max_diameter $design(cts_sink_cluster_diameter) -max_skew $design(cts_max_skew)]
switch $mode {
  builder { clock_tree_synthesis {*}$opts }
  clknets {
    set root [place_clock_root clk $design(cts_root_buffer) clk_root]
    detailed_placement
    clock_tree_synthesis {*}$opts -clk_nets [list clk_root_net]
  }
  clknets_all {
    set root [place_clock_root clk $design(cts_root_buffer) clk_root]
    detailed_placement
    set nets [list clk_root_net [[[[block] findBTerm ring_clk] getNet] getName]]
    foreach inst [[block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set n [[$inst findITerm GCLK] getNet]
        if {$n ne "NULL"} { lappend nets [$n getName] }
      }
    }
    puts "exp: [llength $nets] nets for the builder"
    clock_tree_synthesis {*}$opts -clk_nets $nets
  }
  srcroot {
    set root [place_clock_root clk $design(cts_root_buffer) clk_root]
    detailed_placement
    set clock [get_clocks clk]
    set period [get_property $clock period]
    set wave [list 0 [expr {$period / 2.0}]]
    puts "exp: clk period $period waveform $wave"
    create_clock -name clk -period $period -waveform $wave [get_pins clk_root/Y]
    set_dont_touch clk_root
    if {[info exists ::env(EXP_NOROOT)]} {
      set i [lsearch $opts -root_buf]; set opts [lreplace $opts $i [expr {$i+1}]]
    }
    if {[info exists ::env(EXP_EXTRA)]} { lappend opts {*}$::env(EXP_EXTRA) }
    if {[info exists ::env(EXP_CLUSTER)]} {
      lset opts [expr {[lsearch $opts -sink_clustering_size]+1}] [lindex $::env(EXP_CLUSTER) 0]
      lset opts [expr {[lsearch $opts -sink_clustering_max_diameter]+1}] [lindex $::env(EXP_CLUSTER) 1]
    }
    puts "exp: cts options $opts"
    clock_tree_synthesis {*}$opts
  }
  dtroot {
    set root [place_clock_root clk $design(cts_root_buffer) clk_root]
    detailed_placement
    set_dont_touch clk_root
    clock_tree_synthesis {*}$opts
  }
  dtroot_nets {
    set root [place_clock_root clk $design(cts_root_buffer) clk_root]
    detailed_placement
    set_dont_touch clk_root
    set_dont_touch clk
    clock_tree_synthesis {*}$opts
  }
}
detailed_placement
read_constraints_after_tree
estimate_parasitics -placement
foreach line [clock_region_lines clk {SS max FF min}] { puts "exp: $line" }
foreach line [clock_region_lines ring_clk {SS max FF min}] { puts "exp: $line" }
proc diag {clock} {
  set figures [clock_floorplan]
  set stats [dict create]
  foreach entry [clock_register_pins $clock $figures] {
    lassign $entry pin x y region iterm
    lassign [clock_depth $iterm] b g
    set a [get_property $pin arrival_max_rise]
    set key "gated$g"
    dict lappend stats $key [list $a $b]
  }
  dict for {k v} $stats {
    set as [lsort -real [lmap e $v {lindex $e 0}]]
    set bs [lsort -integer [lmap e $v {lindex $e 1}]]
    puts "exp: diag $clock $k n [llength $v] arrival SS [lindex $as 0]..[lindex $as end] depth [lindex $bs 0]..[lindex $bs end]"
  }
}
diag clk
set r [[block] findInst clk_root]
if {$r ne "NULL"} { puts "exp: clk_root [$r getLocation] [[$r getMaster] getName] drives [llength [[[$r findITerm Y] getNet] getITerms]]" }
foreach iterm [[[[block] findBTerm clk] getNet] getITerms] { puts "exp: port clk drives [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]" }
report_check_types -max_slew -max_capacitance -violators
write_db $::env(EXP_OUT)/cts.odb
