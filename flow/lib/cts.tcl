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

# Clock arrival at a pin, in ps, from the loaded corners: "max" gives the
# latest (the slow corner), "min" the earliest (the fast corner)
proc clock_arrival {pin side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Clock pins of the registers whose outputs reach a macro's inputs
proc launching_clock_pins {inst} {
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne $::design(macro_clock_pin) && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "[string map {\\ ""} $name]/[$mterm getName]"]
    }
  }
  set clocks {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string match "*/CLK" [get_full_name $start]]} {
      lappend clocks $start
    }
  }
  if {[llength $clocks] == 0} {
    error "cts: no register launches into $name"
  }
  return $clocks
}

# The nets of the tree from a net up to the clock port, nearest first
proc tree_nets_above {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
  }
  return $nets
}

# Worst slack of the paths into or out of a macro at one corner, in ps
proc macro_slack {side corner args} {
  set paths [find_timing_paths -path_delay $side {*}[corner_option $corner] -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "cts: no $side path at $corner for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

# Each SRAM's clock is scheduled ahead of the registers that launch into it
# by design(macro_clock_offset_ps) at the fast corner, where hold binds, so
# that hold at its input pins (50 ps in its library) is met by the schedule
# rather than by delay cells (backend document, "SRAM clock schedule"). The
# twin that drives its clock pin is tried on the tree nets up to
# design(macro_clock_levels) levels above its leaf, at each tree buffer size,
# and the trial whose pin arrival comes nearest the target is taken; one
# later than the launching registers' earliest clock never is. Returns one
# line per macro for the report.
proc schedule_macro_clocks {} {
  set lines {}
  lassign [timing_corners] slow fast
  set index 0
  foreach inst [macro_instances] {
    set twin [[block] findInst "clock_macro_$index"]
    if {$twin eq "NULL"} {
      error "cts: no twin clock_macro_$index for [$inst getName]"
    }
    set name [string map {\\ ""} [$inst getName]]
    set pin [get_pins "$name/$::design(macro_clock_pin)"]
    set inputs [get_pins "$name/addr_in* $name/we_in $name/ce_in $name/wd_in*"]
    set outputs [get_pins "$name/rd_out*"]
    set input [$twin findITerm A]
    set start_net [$input getNet]
    set start_master [[$twin getMaster] getName]
    estimate_parasitics -placement
    set launch_min {}
    foreach clock_pin [launching_clock_pins $inst] {
      lappend launch_min [clock_arrival $clock_pin min]
    }
    set fast_launch [tcl::mathfunc::min {*}$launch_min]

    set trials {}
    foreach net [lrange [tree_nets_above $start_net] 0 $::design(macro_clock_levels)] {
      foreach master_name $::design(cts_buffers) {
        lappend trials [list $net $master_name]
      }
    }
    set results {}
    foreach trial $trials {
      lassign $trial net master_name
      $input disconnect
      $input connect $net
      $twin swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set arrival [clock_arrival $pin min]
      set hold [macro_slack min $fast -to $inputs]
      set setup_in [macro_slack max $slow -to $inputs]
      set setup_out [macro_slack max $slow -through $outputs]
      lappend results [list $net $master_name $arrival $hold $setup_in $setup_out]
    }
    set target [expr {$fast_launch - $::design(macro_clock_offset_ps)}]
    set best ""
    foreach result $results {
      set arrival [lindex $result 2]
      if {$arrival > $fast_launch} {
        continue
      }
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 2] - $target)} {
        set best $result
      }
    }
    if {$best eq ""} {
      error "cts: no trial clocks [$inst getName] ahead of its launching registers"
    }
    lassign $best net master_name arrival hold setup_in setup_out
    $input disconnect
    $input connect $net
    $twin swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set line [format "%s: launching registers from %.1f ps (FF); pin at %.1f ps (FF), %.1f ahead; hold %.1f ps (FF), setup in %.1f, out %.1f ps (SS), before repair; twin %s on %s" \
      $name $fast_launch $arrival [expr {$fast_launch - $arrival}] $hold $setup_in $setup_out $master_name [$net getName]]
    puts "cts: schedule $line"
    lappend lines $line
    incr index
  }
  return $lines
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
file mkdir [stage_dir cts]
set schedule_file [file join [stage_dir cts] macro_clock_schedule.txt]
set schedule [open $schedule_file w]
puts $schedule "# SRAM clock pins scheduled $design(macro_clock_offset_ps) ps ahead of their launching registers at the fast corner"
puts $schedule "# macro, launching registers' clock arrival (ps), the pin's before and after, the tree net and buffer of its twin"
foreach line [schedule_macro_clocks] {
  puts $schedule $line
}
close $schedule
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
