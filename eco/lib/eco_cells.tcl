# Functional ECO on a routed database; sourced after common.tcl and scan.tcl

# record of the start
proc eco_begin {} {
  array unset ::eco
  set ::eco(start_cells) [dict create]
  set ::eco(start_nets) [dict create]
  set ::eco(new_cells) {}
  set ::eco(touched) [dict create]
  set ::eco(to_route) [dict create]
  set ::eco(fillers_removed) 0
  set ::eco(fillers_start) 0
  set ::eco(occupancy) ""
  set ::eco(dont_touch_cells) {}
  set ::eco(dont_touch_nets) {}

  foreach inst [[block] getInsts] {
    if {[eco_is_filler $inst]} {
      incr ::eco(fillers_start)
      continue
    }
    lassign [$inst getLocation] x y
    dict set ::eco(start_cells) [$inst getName] \
      [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst isDoNotTouch]} {
      lappend ::eco(dont_touch_cells) [$inst getName]
    }
  }
  foreach net [[block] getNets] {
    dict set ::eco(start_nets) [$net getName] [eco_wire_signature $net]
    if {[$net isDoNotTouch]} {
      lappend ::eco(dont_touch_nets) [$net getName]
    }
  }
  puts "eco: start with [dict size $::eco(start_cells)] cells, $::eco(fillers_start) fillers,\
    [dict size $::eco(start_nets)] nets"
}

proc eco_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire getLength] [$wire count]]
}

proc eco_is_filler {inst} {
  return [expr {[lsearch -exact $::design(filler_cells) [[$inst getMaster] getName]] >= 0}]
}

# lookups
proc eco_plain_name {name} {
  return [string map {\\ ""} $name]
}

# Instances by their name as the database or as the netlist without escapes gives it
proc eco_find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} [eco_plain_name $name]]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [string map {[ \\[ ] \\]} [eco_plain_name $name]]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Flip-flops whose names without escapes match a regular expression
proc eco_find_registers {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[regexp -- $pattern [eco_plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "eco: no register matches $pattern"
  }
  return $found
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# The net that an output pin drives
proc eco_net_of_driver {inst pin} {
  set iterm [eco_pin $inst $pin]
  if {![$iterm isOutputSignal]} {
    error "eco: [$inst getName]/$pin is no output"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin drives no net"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# edits
# Nets whose pins changed: routed again by the next eco_route
proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco(touched) [$net getName] 1
    dict set ::eco(to_route) [$net getName] 1
  }
}

proc eco_add_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[[block] findInst $name] ne "NULL"} {
    error "eco: instance $name exists"
  }
  set inst [odb::dbInst_create [block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name"
  }
  lappend ::eco(new_cells) [$inst getName]
  return $inst
}

proc eco_add_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set net [odb::dbNet_create [block] $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

proc eco_disconnect {inst pin} {
  set iterm [eco_pin $inst $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    eco_touch $net
    $iterm disconnect
  }
  return $net
}

proc eco_connect {inst pin net} {
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net for [$inst getName]/$pin"
  }
  eco_disconnect $inst $pin
  [eco_pin $inst $pin] connect $net
  eco_touch $net
}

# A removed start cell stands in the record; its nets are routed again
proc eco_remove_inst {inst} {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  set name [$inst getName]
  set ::eco(new_cells) [lsearch -all -inline -not -exact $::eco(new_cells) $name]
  odb::dbInst_destroy $inst
  set ::eco(occupancy) ""
}

# The net on an output pin, made if the pin has none
proc eco_output_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    set net [eco_add_net "eco_[eco_plain_name [$inst getName]]_$pin"]
    [eco_pin $inst $pin] connect $net
  }
  return $net
}

# placement in filler space
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the other pins on the instance's signal nets; clock, supply and
# nets of many pins (scan enable, resets) are left out
proc eco_pin_centroid {inst {max_pins 32}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [eco_centre $cell] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] has no placed pins to be placed by"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Rows and what stands in them: every cell but filler, macros, placement
# blockages. Filler is free space for the ECO.
proc eco_build_occupancy {} {
  set rows {}
  set ys {}
  foreach row [[block] getRows] {
    lassign [$row getOrigin] x y
    set site_width [$row getSpacing]
    set x_end [expr {$x + [$row getSiteCount] * $site_width}]
    lappend rows [list $y $x $x_end [$row getOrient] $site_width [[$row getSite] getHeight]]
    lappend ys $y
  }
  set ys [lsort -integer -unique $ys]
  set ::eco(row_height) [lindex $rows 0 5]
  set busy [dict create]
  set fillers [dict create]
  foreach y $ys {
    dict set busy $y {}
    dict set fillers $y {}
  }
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[eco_is_filler $inst]} {
      dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
      continue
    }
    eco_mark_busy busy $ys [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    eco_mark_busy busy $ys [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set ::eco(rows) $rows
  set ::eco(row_ys) $ys
  set ::eco(busy) $busy
  set ::eco(fillers) $fillers
  set ::eco(occupancy) built
}

proc eco_mark_busy {busy_name ys x0 y0 x1 y1} {
  upvar $busy_name busy
  foreach y $ys {
    if {$y >= $y1} {
      break
    }
    if {$y + $::eco(row_height) > $y0} {
      dict lappend busy $y [list $x0 $x1]
    }
  }
}

# Best free span for a cell of this width: site-aligned, inside a row, clear
# of every cell but filler; the cost is the distance of its centre to the target
proc eco_free_span {width height target_x target_y} {
  if {$::eco(occupancy) eq ""} {
    eco_build_occupancy
  }
  set best ""
  set best_cost ""
  foreach row [lsort -integer -index 0 [lmap row $::eco(rows) {
      list [expr {abs([lindex $row 0] + [lindex $row 5] / 2 - $target_y)}] {*}$row}]] {
    lassign $row dy y x0 x1 orient site_width row_height
    if {$row_height != $height} {
      continue
    }
    if {$best_cost ne "" && $dy >= $best_cost} {
      break
    }
    set intervals [lsort -integer -index 0 [dict get $::eco(busy) $y]]
    set start $x0
    foreach interval [concat $intervals [list [list $x1 $x1]]] {
      lassign $interval busy_start busy_end
      set gap_end [expr {min($busy_start, $x1)}]
      if {$gap_end - $start >= $width} {
        # site-aligned positions of the cell within the gap
        set first [expr {$x0 + (($start - $x0 + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {$x0 + (($gap_end - $width - $x0) / $site_width) * $site_width}]
        if {$first <= $last} {
          set want [expr {$target_x - $width / 2}]
          set at [expr {$x0 + round(double($want - $x0) / $site_width) * $site_width}]
          set at [expr {max($first, min($last, $at))}]
          set cost [expr {abs($at + $width / 2 - $target_x) + $dy}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $at $y $orient]
          }
        }
      }
      set start [expr {max($start, $busy_end)}]
    }
  }
  if {$best eq ""} {
    error "eco: no free span of [to_um $width] um in any row"
  }
  return $best
}

# Places a new cell near a point (database units; by default the centre of
# its pins), taking out only the filler under it. No other cell moves.
proc eco_place {inst {target ""} {status PLACED}} {
  if {$::eco(occupancy) eq ""} {
    eco_build_occupancy
  }
  if {[dict exists $::eco(start_cells) [$inst getName]]} {
    error "eco: [$inst getName] is a start cell, which stays where it is"
  }
  if {$target eq ""} {
    set target [eco_pin_centroid $inst]
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [eco_free_span $width [$master getHeight] {*}$target] x y orient

  # filler under the span
  set kept {}
  set removed 0
  foreach filler [dict get $::eco(fillers) $y] {
    lassign $filler filler_start filler_end name
    if {$filler_end > $x && $filler_start < $x + $width} {
      odb::dbInst_destroy [[block] findInst $name]
      incr removed
    } else {
      lappend kept $filler
    }
  }
  dict set ::eco(fillers) $y $kept
  incr ::eco(fillers_removed) $removed

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  dict lappend ::eco(busy) $y [list $x [expr {$x + $width}]]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  lassign $target target_x target_y
  puts [format "eco: placed %s (%s) at %.3f %.3f %s, %.3f um from its target, %d fillers taken out" \
    [$inst getName] [$master getName] [to_um $x] [to_um $y] $orient \
    [to_um [expr {abs($x + $width / 2 - $target_x) + abs($y + [$master getHeight] / 2 - $target_y)}]] $removed]
  return [list $x $y]
}

# Cells that a step added, not yet in the ECO's list
proc eco_unlisted_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco(start_cells) $name] || [lsearch -exact $::eco(new_cells) $name] >= 0 || [eco_is_filler $inst]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Filler back into the rows
proc eco_fill {} {
  set before [llength [[block] getInsts]]
  filler_placement -prefix FILLER_ECO_ $::design(filler_cells)
  global_connect
  set added [expr {[llength [[block] getInsts]] - $before}]
  set ::eco(fillers_added) $added
  set ::eco(occupancy) ""
  puts "eco: $added fillers placed again"
  return $added
}

# repair
# Start cells and nets that the change did not touch are held, so that
# repair can size and buffer only the new logic and the nets it changed.
proc eco_hold_start {hold} {
  set block [block]
  dict for {name record} $::eco(start_cells) {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lsearch -exact $::eco(new_cells) $name] < 0} {
      $inst setDoNotTouch [expr {$hold || [lsearch -exact $::eco(dont_touch_cells) $name] >= 0}]
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $::eco(start_nets) $name] || [dict exists $::eco(touched) $name]} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    $net setDoNotTouch [expr {$hold || [lsearch -exact $::eco(dont_touch_nets) $name] >= 0}]
  }
}

# Worst setup and hold slack through the pins of the given cells, per corner (ps)
proc eco_cell_slacks {cells} {
  set report {}
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach corner [timing_corners] {
    foreach side {max min} {
      set paths [find_timing_paths -through $pins -path_delay $side {*}[corner_option $corner] \
        -group_path_count 1 -sort_by_slack]
      set slack ""
      if {[llength $paths] > 0} {
        set slack [get_property [lindex $paths 0] slack]
      }
      lappend report [list $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  return $report
}

# Setup and hold repair and electrical repair, with every start cell and
# untouched net held; cells that repair adds are then placed in filler space.
proc eco_repair {setup_margin hold_margin} {
  set masters [dict create]
  foreach name $::eco(new_cells) {
    dict set masters $name [[[[block] findInst $name] getMaster] getName]
  }
  eco_hold_start 1
  if {[flow_generation] eq "1.1"} {
    # release 1.2: limits, then setup and hold in one call, HB cells free
    set status [catch {
      hb_repair eco repair_design electrical {
        repair_design
      }
      hb_repair eco repair_timing mixed {
        repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only \
          -skip_cell_moves -skip_placing_again
      }
    } message]
  } else {
    # limits and setup with the HB cells barred, then hold with them free
    set status [catch {
      hb_repair eco repair_design electrical {
        repair_design
      }
      # The setup repair aims at the released level's slack, which the ECO's
      # own cells may not reach; a run that would take the cells added past
      # the ECO's goal, less a reserve for hold repair, is taken back and
      # made again without new buffers (sizing only)
      set cap [expr {$::design(eco_cells_goal) - $::design(eco_cells_reserve)}]
      begin_trial
      hb_repair eco repair_timing_setup setup {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
      }
      set would [expr {[llength $::eco(new_cells)] + [llength [eco_unlisted_cells]]}]
      if {$would > $cap} {
        end_trial -undo
        puts "eco: setup repair would bring the cells added to $would, over $cap; made again without buffering"
        hb_repair eco repair_timing_setup_sizing setup {
          repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_buffering
        }
      } else {
        end_trial -keep
        puts "eco: setup repair brings the cells added to $would, within $cap"
      }
      unset_dont_use $::design(hold_cells)
      hb_repair eco repair_timing_hold hold {
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
      }
      set_dont_use $::design(hold_cells)
    } message]
  }
  eco_hold_start 0
  if {$status} {
    error "eco: repair failed: $message"
  }
  set added {}
  foreach inst [eco_unlisted_cells] {
    lappend ::eco(new_cells) [$inst getName]
    lappend added $inst
  }
  foreach inst $added {
    set target [eco_centre $inst]
    $inst setPlacementStatus UNPLACED
    eco_place $inst $target
  }
  foreach name $::eco(new_cells) {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[lsearch -exact $added $inst] >= 0 || [[$inst getMaster] getName] ne [dict get $masters $name]} {
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
    }
  }
  puts "eco: repair added [llength $added] cells"
  return [llength $added]
}

# routing
proc eco_route_begin {} {
  set_routing_layers -signal $::design(signal_layers) -clock $::design(clock_layers)
  set_global_routing_layer_adjustment $::design(signal_layers) $::design(route_adjustment)
  global_route -start_incremental
}

# Wires of the nets touched since the last route go; the incremental global
# route ends and the router wires them again. Returns the router's violation count.
proc eco_route {drc_report} {
  set destroyed 0
  foreach name [dict keys $::eco(to_route)] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed touched nets taken out"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set ::eco(to_route) [dict create]
  return [eco_drc_count $drc_report]
}

proc eco_drc_count {drc_report} {
  if {![file exists $drc_report]} {
    error "eco: the router wrote no report $drc_report"
  }
  set in [open $drc_report]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# record
# Start cells moved, resized or removed, cells added, fillers, and nets whose
# wiring changed; each figure on a line of its own
proc eco_report {file} {
  set moved {}
  set resized {}
  set removed {}
  set block [block]
  dict for {name record} $::eco(start_cells) {
    lassign $record master x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
      lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
  }
  set added {}
  set fillers 0
  foreach inst [$block getInsts] {
    if {[eco_is_filler $inst]} {
      incr fillers
    } elseif {![dict exists $::eco(start_cells) [$inst getName]]} {
      lappend added $inst
    }
  }
  set rerouted 0
  set new_nets 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $::eco(start_nets) $name]} {
      incr new_nets
    } elseif {[dict get $::eco(start_nets) $name] ne [eco_wire_signature $net]} {
      incr rerouted
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }

  set out [open $file w]
  foreach {key value} [list \
      cells_added [llength $added] \
      cells_removed [llength $removed] \
      start_cells_moved [llength $moved] \
      start_cells_resized [llength $resized] \
      fillers_start $::eco(fillers_start) \
      fillers_removed $::eco(fillers_removed) \
      fillers_now $fillers \
      nets_touched [dict size $::eco(touched)] \
      nets_new $new_nets \
      nets_rerouted $rerouted \
      nets_unrouted $unrouted] {
    puts $out "$key $value"
    puts "eco: $key $value"
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts $out [format "added %s %s %.3f %.3f %s %s" [eco_plain_name [$inst getName]] [[$inst getMaster] getName] \
      [to_um $x] [to_um $y] [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach name $moved {
    puts $out "moved [eco_plain_name $name]"
  }
  foreach name $resized {
    puts $out "resized [eco_plain_name $name]"
  }
  foreach name $removed {
    puts $out "removed [eco_plain_name $name]"
  }
  close $out
  return [list [llength $moved] [llength $removed] $unrouted]
}

# scan chains
# Chain file as stitch_scan_chains writes it: a dict of chain index to its
# entries {position name domain si_to_qn_inversion} in order, and the
# summary of each chain
proc eco_read_chains {file} {
  set entries [dict create]
  set summaries [dict create]
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^# chain (\d+) domain (\S+) length (\d+) scan_in (\S+) scan_out (\S+) inversion_parity (\d+)} \
        $line -> index domain length scan_in scan_out parity]} {
      dict set summaries $index [list $domain $length $scan_in $scan_out $parity]
      continue
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6} {
      close $in
      error "eco: unparsed chain line: $line"
    }
    lassign $line index position name domain inversion
    dict lappend entries $index [list $position $name $domain $inversion]
  }
  close $in
  dict for {index list} $entries {
    if {![dict exists $summaries $index] || [lindex [dict get $summaries $index] 1] != [llength $list]} {
      error "eco: chain $index in $file has no summary of its length"
    }
    set position 0
    foreach entry $list {
      if {[lindex $entry 0] != $position} {
        error "eco: chain $index in $file skips position $position"
      }
      incr position
    }
  }
  return [list $entries $summaries]
}

proc eco_write_chains {file chains} {
  lassign $chains entries summaries
  set out [open $file w]
  puts $out "# scan chains, instances by hierarchical name without escapes"
  puts $out "# chain position instance domain si_to_qn_inversion inversions_from_scan_in"
  dict for {index list} $entries {
    set parity 0
    set position 0
    foreach entry $list {
      lassign $entry - name domain inversion
      set parity [expr {($parity + $inversion) % 2}]
      puts $out [format "%d %d %s %s %d %d" $index $position $name $domain $inversion $parity]
      incr position
    }
    lassign [dict get $summaries $index] domain - scan_in scan_out
    puts $out [format "# chain %d domain %s length %d scan_in %s scan_out %s inversion_parity %d" \
      $index $domain $position $scan_in $scan_out $parity]
  }
  close $out
}

proc eco_flops_by_plain_name {} {
  set by_name [dict create]
  foreach inst [scan_flops] {
    dict set by_name [eco_plain_name [$inst getName]] $inst
  }
  return $by_name
}

# The clock gate, or the clock port, behind a clock pin, through buffers
proc eco_clock_root {inst} {
  set net [[eco_pin $inst CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc eco_distance {a b} {
  lassign [eco_centre $a] ax ay
  lassign [eco_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The scan output port's own buffer, which ends a chain
proc eco_chain_tail {index} {
  set port [[block] findBTerm "$::design(scan_out)\[$index\]"]
  if {$port eq "NULL"} {
    error "eco: no port $::design(scan_out)\[$index\]"
  }
  set behind [stitch_cells_behind [$port getNet]]
  if {[llength $behind] == 0} {
    error "eco: $::design(scan_out)\[$index\] is not driven by a buffer"
  }
  return [lindex $behind 0]
}

# Place in the chains for a new flip-flop: among the chains of its clock
# domain, next to flip-flops behind the same clock gate, where it adds the
# least wire. Returns {chain after}, after = -1 for the chain's head.
proc eco_scan_position {flop chains} {
  lassign $chains entries summaries
  set domain [clock_source_port $flop]
  set root [eco_clock_root $flop]
  if {$domain eq "" || $root eq ""} {
    error "eco: no clock found behind [$flop getName]"
  }
  set by_name [eco_flops_by_plain_name]
  set best ""
  set best_cost ""
  dict for {index list} $entries {
    if {[lindex [dict get $summaries $index] 0] ne $domain} {
      continue
    }
    set insts [lmap entry $list {dict get $by_name [lindex $entry 1]}]
    set count [llength $insts]
    for {set k 0} {$k < $count} {incr k} {
      set here [lindex $insts $k]
      if {[eco_clock_root $here] ne $root} {
        continue
      }
      # after this flip-flop, or before it
      foreach after [list $k [expr {$k - 1}]] {
        set before_cell [expr {$after >= 0 ? [lindex $insts $after] : ""}]
        set next_cell [expr {$after + 1 < $count ? [lindex $insts [expr {$after + 1}]] : [eco_chain_tail $index]}]
        set cost [eco_distance $flop $next_cell]
        if {$before_cell ne ""} {
          set cost [expr {$cost + [eco_distance $before_cell $flop] - [eco_distance $before_cell $next_cell]}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $index $after]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain of $domain holds a flip-flop behind $root"
  }
  return $best
}

# Stitches a new scan flip-flop into a chain after the given position (-1:
# at the head). The flip-flop takes the scan input of the one that followed
# (with any hold buffers on it), and that one, or the scan output's buffer,
# takes its QN. Returns the chains with the flip-flop entered.
proc eco_scan_insert {flop chains index after} {
  lassign $chains entries summaries
  if {![dict exists $entries $index]} {
    error "eco: no chain $index"
  }
  set list [dict get $entries $index]
  set count [llength $list]
  if {$after < -1 || $after >= $count} {
    error "eco: chain $index has no position $after"
  }
  if {$after + 1 == $count && [is_sync_first_stage $flop]} {
    error "eco: [$flop getName] is a synchronizer's first stage and can't end chain $index"
  }
  set by_name [eco_flops_by_plain_name]
  if {$after + 1 < $count} {
    set sink [eco_pin [dict get $by_name [lindex $list [expr {$after + 1}] 1]] SI]
  } else {
    set sink [eco_pin [eco_chain_tail $index] A]
  }
  set scan_net [$sink getNet]
  if {$scan_net eq "NULL"} {
    error "eco: chain $index is open after position $after"
  }

  # scan enable of the neighbour, if the new flip-flop has none
  if {[[eco_pin $flop SE] getNet] eq "NULL"} {
    set neighbour [dict get $by_name [lindex $list [expr {max($after, 0)}] 1]]
    eco_connect $flop SE [[eco_pin $neighbour SE] getNet]
  }
  eco_connect $flop SI $scan_net
  set output [eco_output_net $flop QN]
  eco_disconnect [$sink getInst] [[$sink getMTerm] getName]
  $sink connect $output
  eco_touch $output

  set domain [lindex [dict get $summaries $index] 0]
  set entry [list 0 [eco_plain_name [$flop getName]] $domain 1]
  set list [linsert $list [expr {$after + 1}] $entry]
  set position 0
  set renumbered {}
  foreach item $list {
    lappend renumbered [lreplace $item 0 0 $position]
    incr position
  }
  dict set entries $index $renumbered
  lassign [dict get $summaries $index] domain - scan_in scan_out parity
  dict set summaries $index [list $domain $position $scan_in $scan_out [expr {1 - $parity}]]
  puts "eco: [$flop getName] stitched into chain $index after position $after"
  return [list $entries $summaries]
}

# outputs, as the final stage writes them
proc eco_write_outputs {directory chain_file} {
  file mkdir $directory
  set name $::design(name)
  write_db $directory/$name.odb
  write_def $directory/$name.def
  write_verilog -remove_cells $::design(physical_cells) $directory/$name.v
  if {[file normalize $chain_file] ne [file normalize $directory/scan_chains.txt]} {
    file copy -force $chain_file $directory/scan_chains.txt
  }
  write_sdc $directory/$name.sdc

  set cell_gds {}
  foreach vt $::design(vts) {
    lappend cell_gds $::design(platform)/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  write_gds -tech $::design(platform)/KLayout/asap7.lyt -cells $cell_gds -allow_empty $::design(gds_allow_empty) \
    $directory/$name.gds

  extract_parasitics -for_timing -ext_model_file $::design(platform)/rcx_patterns.rules
  write_spef $directory/$name.spef
}
