# Clock tree stage: trees for the registers, SRAM clocks hung on them,
# constraints again for port budgets, repair at SS and FF
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/timing.tcl
source flow/lib/outline.tcl
source flow/lib/clock_top.tcl
source flow/lib/hb_census.tcl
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

# The nets of the tree from a net up to the clock port, nearest first. With
# a designed top the search stops below it: the net that the designed root
# drives, and the port's net above it, are never offered to an SRAM twin.
proc tree_nets_above {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL" || [designed_net $net]} {
      break
    }
    lappend nets $net
  }
  return $nets
}

# A net of the designed top: the port's net of a designed clock and the net
# that its root buffer drives
proc designed_net {net} {
  if {![info exists ::clock_roots]} {
    return 0
  }
  foreach root $::clock_roots {
    set inst [[block] findInst $root]
    if {$inst eq "NULL"} {
      error "cts: designed root $root is gone"
    }
    if {$net eq [[$inst findITerm A] getNet] || $net eq [[$inst findITerm Y] getNet]} {
      return 1
    }
  }
  return 0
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

    # Release 1.1's flow keeps each twin at its SRAM's clock pin. From
    # generation 1.3 a twin may also stand at the driver of the net it taps,
    # so that the net sees one input and the wire to the pin is the twin's
    # own: twins at the pin loaded a band-west net after the builder had
    # balanced it (six on one net left its registers 13 ps later at SS).
    # A twin may also stay at the pin on a feeder of the net: a copy of the
    # net's driver beside it, fed from the net above, which carries the
    # twins' wires in place of the tapped net (not where the net above is
    # a designed net).
    lassign [$twin getLocation] pin_x pin_y
    set places [list [list pin $pin_x $pin_y]]
    set trials {}
    foreach net [lrange [tree_nets_above $start_net] 0 $::design(macro_clock_levels)] {
      if {[flow_generation] ne "1.1"} {
        set driver_inst [[output_driver $net] getInst]
        lassign [$driver_inst getLocation] driver_x driver_y
        set places [list [list pin $pin_x $pin_y] [list driver $driver_x $driver_y]]
        if {![designed_net [[$driver_inst findITerm A] getNet]]} {
          lappend places [list feeder $pin_x $pin_y]
        }
      }
      foreach master_name $::design(cts_buffers) {
        foreach place $places {
          lappend trials [list $net $master_name $place]
        }
      }
    }
    set results {}
    foreach trial $trials {
      lassign $trial net master_name place
      $input disconnect
      $input connect [twin_tap $net $place]
      $twin swapMaster [[ord::get_db] findMaster $master_name]
      $twin setLocation [lindex $place 1] [lindex $place 2]
      estimate_parasitics -placement
      set arrival [clock_arrival $pin min]
      set hold [macro_slack min $fast -to $inputs]
      set setup_in [macro_slack max $slow -to $inputs]
      set setup_out [macro_slack max $slow -through $outputs]
      lappend results [list $net $master_name $arrival $hold $setup_in $setup_out $place]
    }
    set target [expr {$fast_launch - $::design(macro_clock_offset_ps)}]
    # nearest the target; from generation 1.3 a twin at the driver that
    # comes within the tolerance is taken before any at the pin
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
    if {[flow_generation] ne "1.1"} {
      set near ""
      foreach result $results {
        set arrival [lindex $result 2]
        if {$arrival > $fast_launch || [lindex $result 6 0] eq "pin" \
            || abs($arrival - $target) > $::design(macro_clock_tolerance_ps)} {
          continue
        }
        if {$near eq "" || abs($arrival - $target) < abs([lindex $near 2] - $target)} {
          set near $result
        }
      }
      if {$near ne ""} {
        set best $near
      }
    }
    if {$best eq ""} {
      error "cts: no trial clocks [$inst getName] ahead of its launching registers"
    }
    lassign $best net master_name arrival hold setup_in setup_out place
    if {[designed_net $net]} {
      error "cts: the twin of [$inst getName] would hang on the designed net [$net getName]"
    }
    $input disconnect
    $input connect [twin_tap $net $place]
    $twin swapMaster [[ord::get_db] findMaster $master_name]
    $twin setLocation [lindex $place 1] [lindex $place 2]
    estimate_parasitics -placement
    set line [format "%s: launching registers from %.1f ps (FF); pin at %.1f ps (FF), %.1f ahead; hold %.1f ps (FF), setup in %.1f, out %.1f ps (SS), before repair; twin %s on %s at the %s" \
      $name $fast_launch $arrival [expr {$fast_launch - $arrival}] $hold $setup_in $setup_out $master_name [$net getName] \
      [dict get {pin "SRAM's clock pin" driver "net's driver" feeder "SRAM's clock pin, on a feeder of the net"} [lindex $place 0]]]
    puts "cts: schedule $line"
    lappend lines $line
    incr index
  }
  remove_idle_feeders
  return $lines
}

# The net a twin's input takes for a trial: the tapped net itself, or the
# output of that net's feeder, made when first asked for
set ::clock_feeders [dict create]
proc twin_tap {net place} {
  if {[lindex $place 0] ne "feeder"} {
    return $net
  }
  set key [$net getName]
  if {![dict exists $::clock_feeders $key]} {
    set driver [[output_driver $net] getInst]
    set index [dict size $::clock_feeders]
    set feeder [odb::dbInst_create [block] [$driver getMaster] "clock_feeder_$index"]
    set out [odb::dbNet_create [block] "clock_feeder_${index}_net"]
    $out setSigType CLOCK
    [$feeder findITerm A] connect [[$driver findITerm A] getNet]
    [$feeder findITerm Y] connect $out
    lassign [$driver getLocation] x y
    $feeder setLocation $x $y
    $feeder setPlacementStatus PLACED
    dict set ::clock_feeders $key $out
  }
  return [dict get $::clock_feeders $key]
}

# Feeders that no twin took come out again
proc remove_idle_feeders {} {
  dict for {key out} $::clock_feeders {
    set driver [output_driver $out]
    if {[llength [$out getITerms]] > 1} {
      puts "cts: feeder [[$driver getInst] getName] of $key drives [expr {[llength [$out getITerms]] - 1}] twins"
      continue
    }
    set inst [$driver getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

# Clock arrival of every register of a clock at the slow (latest) and the
# fast corner (earliest): pin name to {slow fast}
proc register_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins] {
    if {[string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [list [clock_arrival $pin max] [clock_arrival $pin min]]
  }
  return $arrivals
}

# Register clock pins under a tree net, through tree buffers and clock gates
# (the SRAM twins left out)
proc cone_register_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "clock_macro_*" [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found {*}[cone_register_pins [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[cone_register_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found "[string map {\\ ""} [$inst getName]]/CLK"
    }
  }
  return $found
}

proc mean_arrival {pins side} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [clock_arrival [get_pins $name] $side]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The SRAM twins load the tree nets they tap after the builder balanced
# them: the registers under such a net come later (four twins on one band
# west net left the band's registers 8 ps behind the other regions at SS).
# The driver of each tapped net is sized so that the mean clock arrival of
# its registers comes back nearest to where the builder put it, at SS and
# FF together; no size that makes an SRAM pin later than its launching
# registers' earliest clock is taken. Returns one line per net.
proc rebalance_tapped_nets {baseline} {
  set lines {}
  set tapped [dict create]
  set index 0
  foreach inst [macro_instances] {
    set twin [[block] findInst "clock_macro_$index"]
    set tap [[$twin findITerm A] getNet]
    incr index
    # a feeder's net loads no registers
    if {[string match "clock_feeder_*" [$tap getName]]} {
      continue
    }
    dict lappend tapped [$tap getName] $inst
  }
  dict for {net_name srams} $tapped {
    set net [[block] findNet $net_name]
    set driver [[output_driver $net] getInst]
    set pins [cone_register_pins $net]
    if {[llength $pins] == 0} {
      error "cts: no registers under tapped net $net_name"
    }
    set slow0 0.0
    set fast0 0.0
    foreach name $pins {
      lassign [dict get $baseline $name] slow fast
      set slow0 [expr {$slow0 + $slow}]
      set fast0 [expr {$fast0 + $fast}]
    }
    set slow0 [expr {$slow0 / [llength $pins]}]
    set fast0 [expr {$fast0 / [llength $pins]}]
    set limits {}
    foreach sram $srams {
      set launch_min {}
      foreach clock_pin [launching_clock_pins $sram] {
        lappend launch_min [clock_arrival $clock_pin min]
      }
      lappend limits [list [get_pins "[string map {\\ ""} [$sram getName]]/$::design(macro_clock_pin)"] \
        [tcl::mathfunc::min {*}$launch_min]]
    }
    set start_master [[$driver getMaster] getName]
    set best ""
    foreach master_name [concat $::design(cts_buffers) [list $::design(cts_root_buffer)]] {
      $driver swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set late 0
      foreach limit $limits {
        lassign $limit pin launch
        if {[clock_arrival $pin min] > $launch} {
          set late 1
        }
      }
      if {$late} {
        continue
      }
      set slow [mean_arrival $pins max]
      set fast [mean_arrival $pins min]
      set cost [expr {abs($slow - $slow0) + abs($fast - $fast0)}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $master_name $cost $slow $fast]
      }
    }
    if {$best eq ""} {
      error "cts: no size of [$driver getName] keeps the SRAMs on $net_name ahead of their registers"
    }
    lassign $best master_name cost slow fast
    $driver swapMaster [[ord::get_db] findMaster $master_name]
    set line [format "%s: %d SRAM twins, %d registers; their mean arrival %.1f ps (SS) %.1f ps (FF) after the tree; driver %s %s -> %s: %.1f ps (SS) %.1f ps (FF)" \
      $net_name [llength $srams] [llength $pins] $slow0 $fast0 [$driver getName] $start_master $master_name $slow $fast]
    puts "cts: rebalance $line"
    lappend lines $line
  }
  estimate_parasitics -placement
  return $lines
}

# The clk registers by region, on estimated wires, into the log
proc report_clock_regions {when} {
  if {[flow_generation] eq "1.1"} {
    return
  }
  estimate_parasitics -placement
  foreach line [clock_region_lines clk [list [lindex [timing_corners] 0] max [lindex [timing_corners] 1] min]] {
    if {[string match "region_means*" $line] || [string match "clock *" $line] || [string match "depth*" $line]} {
      puts "clock regions $when: $line"
    }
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

hb_record_load none

# trees for the registers and clock gates
disconnect_macro_clocks
set cts_options [list -buf_list $design(cts_buffers) \
  -sink_clustering_size $design(cts_sink_cluster_size) \
  -sink_clustering_max_diameter $design(cts_sink_cluster_diameter) \
  -max_skew $design(cts_max_skew)]
if {[flow_generation] eq "1.1"} {
  clock_tree_synthesis {*}$cts_options -root_buf $design(cts_root_buffer)
} else {
  # Designed top: the root buffer of each designed clock goes where the
  # clock script's floorplan figures put it, and the builder builds one tree
  # under it over every sink, gated or not, with the clock taken from the
  # root's output for the build. The root is the tree's root buffer, so the
  # builder is not given -root_buf (ring_clk, built from its port in the
  # same call, then gets a root buffer of the builder's own choice, BUFx8 or
  # BUFx4 where release 1.1's had BUFx24).
  set ::clock_roots {}
  foreach {port master name} $design(clock_roots) {
    set root [place_clock_root $port $master $name]
    lappend ::clock_roots $name
  }
  detailed_placement
  foreach {port master name} $design(clock_roots) {
    set clock ""
    foreach candidate [all_clocks] {
      foreach source [get_property $candidate sources] {
        if {[get_full_name $source] eq $port} {
          set clock $candidate
        }
      }
    }
    if {$clock eq ""} {
      error "cts: no clock on port $port"
    }
    set period [get_property $clock period]
    set inst [[block] findInst $name]
    lassign [$inst getLocation] x y
    puts [format "clock top: %s legal at x %.3f y %.3f um" $name [to_um $x] [to_um $y]]
    create_clock -name [get_name $clock] -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_pins $name/Y]
    set_dont_touch $name
  }
  clock_tree_synthesis {*}$cts_options
  # The port's wire up the channel gets the rule that the builder gave the
  # root's net (in release 1.1 the builder's own top net reached the port
  # and had it), so that its delay stays as low
  foreach {port master name} $design(clock_roots) {
    set top [[[block] findInst $name] findITerm Y]
    set rule [[$top getNet] getNonDefaultRule]
    set port_net [[[block] findBTerm $port] getNet]
    if {$rule ne "NULL"} {
      $port_net setNonDefaultRule $rule
      puts "clock top: net [$port_net getName] takes the rule [$rule getName] of [[$top getNet] getName]"
    } else {
      puts "clock top: [[$top getNet] getName] has no non-default rule; net [$port_net getName] keeps none"
    }
  }
  read_flow_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_regions "after the tree"
}
if {[flow_generation] ne "1.1"} {
  estimate_parasitics -placement
  set tree_arrivals [register_arrivals clk]
}
hang_macro_clocks $design(macro_clock_port)
file mkdir [stage_dir cts]
set schedule_file [file join [stage_dir cts] macro_clock_schedule.txt]
set schedule [open $schedule_file w]
puts $schedule "# SRAM clock pins scheduled $design(macro_clock_offset_ps) ps ahead of their launching registers at the fast corner"
puts $schedule "# macro, launching registers' clock arrival (ps), the pin's before and after, the tree net and buffer of its twin"
foreach line [schedule_macro_clocks] {
  puts $schedule $line
}
if {[flow_generation] ne "1.1"} {
  report_clock_regions "after the SRAM schedule"
  puts $schedule "# tapped tree nets, their drivers sized back to the registers' arrival after the tree"
  foreach line [rebalance_tapped_nets $tree_arrivals] {
    puts $schedule $line
  }
  report_clock_regions "after the tapped nets' sizing"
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

# setup, then hold with delay cells, at both corners; only the hold repair
# may place HB cells
hb_repair cts repair_timing_setup setup {
  repair_timing -setup -setup_margin $design(cts_setup_margin)
}
unset_dont_use $design(hold_cells)
hb_repair cts repair_timing_hold hold {
  repair_timing -hold -hold_margin $design(hold_margin)
}
if {[flow_generation] ne "1.1"} {
  set_dont_use $design(hold_cells)
}
detailed_placement
check_placement
estimate_parasitics -placement
report_round cts 2_repair both
report_clock_regions "after repair"
report_clock_tree [file join [stage_dir cts] clock_tree_2_repair.txt]

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage cts
hb_record_save cts
