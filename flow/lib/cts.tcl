# Clock tree stage: trees for the registers, SRAM clocks hung on them,
# constraints again for port budgets, repair at SS and FF
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/timing.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl
source flow/[flow_env FLOW_BLOCK]/clock.tcl

proc macro_instances {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "cts: no macros"
  }
  return $found
}

proc disconnect_macro_clocks {} {
  set count 0
  foreach inst [macro_instances] {
    set iterm [$inst findITerm $::design(macro_clock_pin)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName] has no connected $::design(macro_clock_pin)"
    }
    $iterm disconnect
    incr count
  }
  puts "cts: $count macro clock pins taken off the tree"
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tree buffers that drive registers and hang from the clock port through
# buffers alone, with their places
proc ungated_leaf_drivers {port} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $::design(cts_buffers) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set source ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set source [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [output_driver $net]
      if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq $port} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "cts: no ungated leaf buffer on $port"
  }
  return $found
}

# The tree is balanced, so an ungated leaf arrives with the registers that
# launch into a macro. Each macro gets a twin of the leaf buffer nearest its
# clock pin, fed from the same net and placed at the pin.
proc hang_macro_clocks {port} {
  set leaves [ungated_leaf_drivers $port]
  set index 0
  foreach inst [macro_instances] {
    set pin [$inst findITerm $::design(macro_clock_pin)]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] + round(1.0 * [dbu])}]

    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set master [$nearest getMaster]
    set name "clock_macro_$index"
    set twin [odb::dbInst_create [block] $master $name]
    [$twin findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create [block] "${name}_net"]
    $net setSigType CLOCK
    [$twin findITerm Y] connect $net
    $pin connect $net
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s, twin of %s %.1f um away" [$inst getName] $name [$nearest getName] [to_um $best]]
    incr index
  }
}

proc report_clock_tree {file} {
  file delete $file
  foreach corner [timing_corners] {
    foreach clock [clock_names] {
      report_clock_skew -setup -clock $clock -corner $corner -digits 1 >> $file
      report_clock_skew -hold -clock $clock -corner $corner -digits 1 >> $file
      report_clock_latency -clock $clock -corner $corner -digits 1 >> $file
    }
  }
}

read_libraries
load_stage place
read_flow_constraints
set_layer_parasitics
set_wire_rc -clock -layer $design(cts_wire_layer)
set_dont_use $design(dont_use)

# Repair sizes cells, buffers and swaps no logic, so that every logic cell of
# synthesis stays and the connectivity check can compare each one
set_opt_config -keep_logic 1
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# trees for the registers and clock gates
disconnect_macro_clocks
clock_tree_synthesis -buf_list $design(cts_buffers) -root_buf $design(cts_root_buffer) \
  -sink_clustering_size $design(cts_sink_cluster_size) \
  -sink_clustering_max_diameter $design(cts_sink_cluster_diameter) \
  -max_skew $design(cts_max_skew)
hang_macro_clocks $design(macro_clock_port)
# A frozen netlist keeps the chain order it came with
if {$design(frozen_netlist)} {
  file copy -force [file join [stage_dir place] scan_chains.txt] [file join [stage_dir cts] scan_chains.txt]
} else {
  reorder_chains_by_leaf [file join [stage_dir place] scan_chains.txt] [file join [stage_dir cts] scan_chains.txt]
}
detailed_placement

# port budgets against the built tree
read_constraints_after_tree
estimate_parasitics -placement
report_round cts 1_tree both
report_clock_tree [file join [stage_dir cts] clock_tree_1_tree.txt]

# setup, then hold with delay cells, at both corners
repair_timing -setup -setup_margin $design(cts_setup_margin)
unset_dont_use $design(hold_cells)
repair_timing -hold -hold_margin $design(hold_margin)
detailed_placement
check_placement
estimate_parasitics -placement
report_round cts 2_repair both
report_clock_tree [file join [stage_dir cts] clock_tree_2_repair.txt]

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage cts
