# ECO stage of the immediate ACK requests at a gap: the patch logic added to a
# released routed layout, placed in filler space, repaired and routed
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
source flow/lib/hb_census.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl
source flow/[flow_env FLOW_BLOCK]/clock.tcl
source flow/[flow_env FLOW_BLOCK]/eco.tcl
source eco/lib/eco_cells.tcl
source [flow_env ECO_PATCH]

set level [flow_env ECO_LEVEL]
set directory [stage_dir final]
file mkdir $directory
set started [clock seconds]
set rules $design(platform)/rcx_patterns.rules

read_libraries
read_db [flow_env ECO_START_DB]
read_constraints_after_tree
set_layer_parasitics
set_dont_use $design(dont_use)
set_opt_config -keep_logic 1
# Release 1.2's ECO frees the HB cells for its whole repair; from flow
# generation 1.3 only its hold repair gets them (eco_repair)
if {[flow_generation] eq "1.1"} {
  unset_dont_use $design(hold_cells)
}
# the HB cells of the released layout, by the repair that placed them
hb_record_load_file [file join [file dirname [flow_env ECO_START_DB]] hb_cells.txt]

# lookups
# Registers by their RTL name, without the suffix that synthesis appends
proc patch_register_index {} {
  set index [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set base [regsub {\$.*$} [eco_plain_name [$inst getName]] ""]
    if {[dict exists $index $base]} {
      dict set index $base duplicate
    } else {
      dict set index $base $inst
    }
  }
  return $index
}

proc patch_register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  set inst [dict get $::registers $name]
  if {$inst eq "duplicate"} {
    error "eco: more than one register is named $name"
  }
  return $inst
}

# The instance and pin that a map entry names
proc patch_object_pin {kind name} {
  switch -- $kind {
    qn {
      return [list [patch_register $name] QN]
    }
    d {
      return [list [patch_register $name] D]
    }
    enable {
      set inst [eco_find_inst $name]
      if {![string match ICG* [[$inst getMaster] getName]]} {
        error "eco: $name is no clock gate"
      }
      return [list $inst ENA]
    }
  }
  error "eco: unknown kind $kind"
}

# Names of new cells and nets: eco_gap_ and a plain form of the patch's
# own; nets take eco_gap_net_, since a module's cells and nets share names
proc patch_plain {key} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {^n:} $key ""] "_"] "_"]
}

proc patch_net_name {key} {
  return eco_gap_net_[patch_plain $key]
}

# Pins of the patch's cells that count for their place: signal nets of up to
# 32 pins, so that scan enable, resets and the stall broadcast pull no cell
proc patch_anchor_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 32 && ![dict exists $::patch_nets [$net getName]]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# Released D nets and the nets onto which D pins move carry late signals:
# they weigh most, so that the last gate stands beside its register, and so
# do critical register outputs. The other register outputs come next, since
# a new pin far from its net slows the released paths through that net.
# Nets among new cells take the long wires.
proc patch_net_weight {net} {
  set name [$net getName]
  if {[dict exists $::late_nets $name] || [dict exists $::critical_nets $name]} {
    return 20.0
  }
  if {![dict exists $::patch_nets $name]} {
    return 6.0
  }
  return 1.0
}

# Targets of the new cells: each goes to the weighted mean of its nets'
# centres, the other new cells taken where the last round put them
proc patch_targets {cells rounds} {
  set fixed [dict create]
  set where [dict create]
  foreach inst $cells {
    dict set where [$inst getName] ""
  }
  foreach inst $cells {
    foreach net [patch_anchor_nets $inst] {
      if {[dict exists $fixed [$net getName]]} {
        continue
      }
      set points {}
      set moving {}
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[dict exists $where [$other getName]]} {
          lappend moving [$other getName]
        } elseif {[$other getPlacementStatus] ni {NONE UNPLACED}} {
          lappend points [eco_centre $other]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      dict set fixed [$net getName] [list $points $moving]
    }
  }

  set all {}
  dict for {name record} $fixed {
    lappend all {*}[lindex $record 0]
  }
  if {[llength $all] == 0} {
    error "eco: the patch touches no placed pin"
  }
  set centre [list [expr {[tcl::mathop::+ {*}[lmap point $all {lindex $point 0}]] / [llength $all]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $all {lindex $point 1}]] / [llength $all]}]]
  foreach inst $cells {
    dict set where [$inst getName] $centre
  }

  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    foreach inst $cells {
      set name [$inst getName]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net [patch_anchor_nets $inst] {
        lassign [dict get $fixed [$net getName]] points moving
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        foreach other $moving {
          if {$other ne $name} {
            lappend xs [lindex [dict get $where $other] 0]
            lappend ys [lindex [dict get $where $other] 1]
          }
        }
        if {[llength $xs] == 0} {
          continue
        }
        set weight [patch_net_weight $net]
        set sum_x [expr {$sum_x + $weight * [tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set sum_y [expr {$sum_y + $weight * [tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set count [expr {$count + $weight}]
      }
      if {$count > 0} {
        dict set next $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      } else {
        dict set next $name [dict get $where $name]
      }
    }
    set where $next
  }
  return $where
}

# Worst slack at the given pins, per corner and side (ps)
proc patch_endpoint_slacks {pins} {
  set report {}
  foreach corner [timing_corners] {
    foreach side {max min} {
      set paths [find_timing_paths -to $pins -path_delay $side {*}[corner_option $corner] \
        -group_path_count 1 -sort_by_slack]
      set slack ""
      if {[llength $paths] > 0} {
        set slack [format %.1f [get_property [lindex $paths 0] slack]]
      }
      lappend report [list $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  return $report
}

# New cells that overlap another cell (filler aside), with what they overlap
proc patch_overlaps {cells} {
  set rows [dict create]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [eco_is_filler $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend found [list $inst $other]
      }
    }
  }
  return $found
}

proc patch_new_cells {} {
  set cells {}
  foreach name $::eco(new_cells) {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc patch_record {label figures} {
  foreach item $figures {
    lassign $item corner check slack
    set line [format "%s %s %s %s" $label $check $corner [expr {$slack eq "" ? "none" : $slack}]]
    puts $::timing_record $line
    puts "eco: $line"
  }
  flush $::timing_record
}

proc lap {label} {
  puts [format "eco: %s at %d s" $label [expr {[clock seconds] - $::started}]]
}

set registers [patch_register_index]
set timing_record [open $directory/eco_timing.txt w]
lap loaded

# Endpoints whose D or enable net the patch replaces, in the released layout
set new_names [lmap register $patch(registers) {regsub {\$.*$} [lindex $register 0] ""}]
set changed_pins {}
foreach output $patch(outputs) {
  lassign $output key kind name
  if {$name in $new_names} {
    continue
  }
  lassign [patch_object_pin $kind $name] inst pin
  lappend changed_pins [$inst getName]/$pin
}
extract_parasitics -for_timing -ext_model_file $rules
report_round final 0_start both
set released_wns [lindex [group_slack clk max SS] 0]
set released_hold [lindex [group_slack clk min FF] 0]
patch_record "released endpoints" [patch_endpoint_slacks [get_pins $changed_pins]]

# Released setup slack at SS through each register output that the patch
# reads: below 100 ps, a new pin far from its net would cost the released
# paths through it
set tap_slack_ps 100
set critical_nets [dict create]
foreach input $patch(inputs) {
  lassign $input key kind name
  if {$kind ne "qn" || $name in $new_names} {
    continue
  }
  lassign [patch_object_pin $kind $name] inst pin
  set paths [find_timing_paths -through [get_pins [$inst getName]/$pin] -path_delay max {*}[corner_option SS] \
    -group_path_count 1]
  if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < $tap_slack_ps} {
    dict set critical_nets [[[eco_pin $inst $pin] getNet] getName] 1
  }
}
puts "eco: [dict size $critical_nets] register outputs with less than $tap_slack_ps ps at SS"
lap "released timing"

eco_begin
eco_route_begin

# new scan flip-flops, named as the patched RTL's registers
set new_registers {}
foreach register $patch(registers) {
  lassign $register name clock_as
  set flop [eco_add_inst $name SDFHx1_ASAP7_75t_L]
  lappend new_registers [list $flop [patch_register $clock_as]]
  dict set registers [regsub {\$.*$} $name ""] $flop
}

# input nets by query; a new register's QN gets a net of its own
set patch_nets [dict create]
set late_nets [dict create]
set keys [dict create]
foreach input $patch(inputs) {
  lassign $input key kind name
  lassign [patch_object_pin $kind $name] inst pin
  set net [[eco_pin $inst $pin] getNet]
  if {$kind ne "qn" && $net ne "NULL"} {
    dict set late_nets [$net getName] 1
  }
  if {$net eq "NULL"} {
    if {$kind ne "qn" || [dict exists $::eco(start_cells) [$inst getName]]} {
      error "eco: [$inst getName]/$pin has no net"
    }
    set net [eco_add_net [patch_net_name $key]]
    [eco_pin $inst $pin] connect $net
    dict set patch_nets [$net getName] 1
  }
  dict set keys $key $net
}

# cells and the nets that they drive
foreach cell $patch(cells) {
  lassign $cell name master pins
  set inst [eco_add_inst eco_gap_[patch_plain $name] $master]
  foreach {pin key} $pins {
    if {![dict exists $keys $key]} {
      set net [eco_add_net [patch_net_name $key]]
      dict set keys $key $net
      dict set patch_nets [$net getName] 1
    }
    eco_connect $inst $pin [dict get $keys $key]
  }
}

# A critical register output gets one new pin beside its net: a buffer
# stands in for its readers where there are several, or where its one
# reader also reads another critical net and so can't stand beside both
set tap_buffer BUFx2_ASAP7_75t_L
set taps 0
foreach input $patch(inputs) {
  lassign $input key kind name
  set net [dict get $keys $key]
  if {$kind ne "qn" || ![dict exists $critical_nets [$net getName]]} {
    continue
  }
  set readers {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $::eco(new_cells) [[$iterm getInst] getName]] >= 0} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] == 1} {
    set reader [[lindex $readers 0] getInst]
    set others 0
    foreach iterm [$reader getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && $other ne $net && [dict exists $critical_nets [$other getName]]} {
        incr others
      }
    }
    if {$others == 0} {
      continue
    }
  }
  set buffer [eco_add_inst eco_gap_tap_[patch_plain $key] $tap_buffer]
  set tap [eco_add_net [patch_net_name tap_$key]]
  dict set patch_nets [$tap getName] 1
  foreach iterm $readers {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $tap
  }
  eco_connect $buffer A $net
  eco_connect $buffer Y $tap
  incr taps
}
puts "eco: $taps register outputs read through a buffer"

# D pins and the clock gate's enable move to the new nets
foreach output $patch(outputs) {
  lassign $output key kind name
  if {![dict exists $keys $key]} {
    error "eco: the patch drives no net $key"
  }
  lassign [patch_object_pin $kind $name] inst pin
  eco_connect $inst $pin [dict get $keys $key]
  dict set late_nets [[dict get $keys $key] getName] 1
}
global_connect
lap "patch connected"

# placement: every new cell into filler space near its target, the cells
# that drive the moved pins first
set cells [patch_new_cells]
set targets [patch_targets $cells 40]
set drivers {}
set others {}
foreach inst $cells {
  set drives_output 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[dict exists $::eco(start_cells) [[$other getInst] getName]]} {
          set drives_output 1
        }
      }
    }
  }
  if {$drives_output} {
    lappend drivers $inst
  } else {
    lappend others $inst
  }
}
foreach inst [concat $drivers $others] {
  eco_place $inst [dict get $targets [$inst getName]]
}
lap placed

# Clock of each new flip-flop: the leaf net of the nearest register behind
# the same clock gate, or on the ungated tree, as the register it is named after
foreach pair $new_registers {
  lassign $pair flop model
  set root [eco_clock_root $model]
  if {$root eq ""} {
    error "eco: no clock root behind [$model getName]"
  }
  set best ""
  set best_distance ""
  foreach inst [scan_flops] {
    if {[dict exists $::eco(start_cells) [$inst getName]] == 0} {
      continue
    }
    set distance [eco_distance $flop $inst]
    if {$best_distance ne "" && $distance >= $best_distance} {
      continue
    }
    if {[eco_clock_root $inst] ne $root} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no register behind $root"
  }
  eco_connect $flop CLK [[eco_pin $best CLK] getNet]
  puts [format "eco: %s clocked by %s, beside %s (%.3f um)" [$flop getName] [[[eco_pin $best CLK] getNet] getName] \
    [$best getName] [to_um $best_distance]]
}

# scan: each new flip-flop into the nearest place of a chain of its clock gate
set chains [eco_read_chains [flow_env ECO_START_CHAINS]]
foreach pair $new_registers {
  set flop [lindex $pair 0]
  lassign [eco_scan_position $flop $chains] chain after
  set chains [eco_scan_insert $flop $chains $chain $after]
}
eco_write_chains $directory/scan_chains.txt $chains
lap stitched

# route what changed
set violations [eco_route $directory/drc_patch.rpt]
puts "eco: router violations after the patch: $violations"
lap routed

# timing on extracted wires before repair
extract_parasitics -for_timing -ext_model_file $rules
report_round final 1_patched both
set new_flop_pins [lmap pair $new_registers {string cat [[lindex $pair 0] getName] /D}]
patch_record "patched endpoints" [patch_endpoint_slacks [get_pins [concat $changed_pins $new_flop_pins]]]
patch_record "patched new_cells" [eco_cell_slacks [patch_new_cells]]
report_checks -through [get_pins -of_objects [get_cells eco_gap_*]] -path_delay max {*}[corner_option SS] \
  -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} > $directory/eco_paths_patched.rpt
lap "timing before repair"

# Repair of the new logic and the nets it touched; slews held as in the
# flow's routed repair
set_max_transition $design(eco_max_transition_ps) [current_design]
eco_route_begin
set places [dict create]
foreach inst [patch_new_cells] {
  dict set places [$inst getName] [$inst getLocation]
}
# The repair aims at the released layout's worst setup slack at SS and hold
# slack at FF, so that the change costs the design no slack where new cells
# and touched nets can help
set setup_margin [expr {max($design(eco_setup_margin), $released_wns)}]
set hold_margin [expr {max($design(eco_hold_margin), $released_hold)}]
puts [format "eco: repair margins %.1f ps setup, %.1f ps hold" $setup_margin $hold_margin]

# Room for repair: filler within 2 um of each new cell, in its row and the
# rows beside it, comes out, so that what repair sizes up or adds settles
# close by. The rows are filled again at the end.
if {$::eco(occupancy) eq ""} {
  eco_build_occupancy
}
set cleared 0
set margin [expr {round(2.0 * [dbu])}]
foreach inst [patch_new_cells] {
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $::eco(row_height)}] [$box yMin] [$box yMax]] {
    if {![dict exists $::eco(fillers) $y]} {
      continue
    }
    set kept {}
    foreach filler [dict get $::eco(fillers) $y] {
      lassign $filler filler_start filler_end name
      if {$filler_end > [$box xMin] - $margin && $filler_start < [$box xMax] + $margin} {
        odb::dbInst_destroy [[block] findInst $name]
        incr cleared
      } else {
        lappend kept $filler
      }
    }
    dict set ::eco(fillers) $y $kept
  }
}
incr ::eco(fillers_removed) $cleared
set ::eco(occupancy) ""
puts "eco: $cleared fillers taken out beside the new cells"

# Repair legalizes what it sizes up and adds by moving placed cells aside,
# dont_touch or not: the start cells are locked around it, so that only new
# cells move, and their nets are routed again
set statuses [dict create]
dict for {name record} $::eco(start_cells) {
  set inst [[block] findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses $name PLACED
    $inst setPlacementStatus LOCKED
  }
}
set repaired [eco_repair $setup_margin $hold_margin]
dict for {name status} $statuses {
  [[block] findInst $name] setPlacementStatus $status
}

set shifted 0
set farthest 0
foreach inst [patch_new_cells] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    continue
  }
  lassign [dict get $places $name] x y
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    incr shifted
    set farthest [expr {max($farthest, abs($now_x - $x) + abs($now_y - $y))}]
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
}
puts [format "eco: repair moved %d new cells, at most %.3f um" $shifted [to_um $farthest]]
set overlaps [patch_overlaps [patch_new_cells]]
foreach pair $overlaps {
  lassign $pair inst other
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) overlaps [$other getName] ([[$other getMaster] getName])"
}
if {[llength $overlaps] > 0} {
  error "eco: [llength $overlaps] new cells overlap others after repair"
}
# The extraction above dropped the router's patches, so the router passes
# over the standing wires again even where repair added nothing
set violations [eco_route $directory/drc_repair.rpt]
puts "eco: router violations after repair: $violations"
lap repaired

# filler back, then the checks
eco_fill
check_placement -verbose -report_file_name $directory/placement.rpt
detailed_route -check_only -output_drc $directory/drc.rpt
set drc [eco_drc_count $directory/drc.rpt]
set faults [check_wiring]
puts "eco: router check $drc violations, $faults wiring faults"
lassign [eco_report $directory/eco_report.txt] moved removed unrouted
lap checked

# new cells by master
set by_master [dict create]
foreach inst [patch_new_cells] {
  dict incr by_master [[$inst getMaster] getName]
}
set out [open $directory/eco_cells.txt w]
foreach master [lsort [dict keys $by_master]] {
  puts $out [format "%-28s %d" $master [dict get $by_master $master]]
}
puts $out [format "%-28s %d" total [llength [patch_new_cells]]]
close $out

if {$moved != 0 || $removed != 0 || $unrouted != 0 || $drc != 0 || $faults != 0} {
  error "eco: $moved start cells moved, $removed removed, $unrouted nets unrouted, $drc router violations, $faults wiring faults"
}

# outputs, named for the level; the design inside keeps its name
hb_record_save final
write_db $directory/$level.odb
write_def $directory/$level.def
write_verilog -remove_cells $design(physical_cells) $directory/$level.v
write_sdc $directory/$level.sdc
set cell_gds {}
foreach vt $design(vts) {
  lappend cell_gds $design(platform)/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
write_gds -tech $design(platform)/KLayout/asap7.lyt -cells $cell_gds -allow_empty $design(gds_allow_empty) \
  $directory/$level.gds

# timing and parasitics for hand-off
extract_parasitics -for_timing -ext_model_file $rules
write_spef $directory/$level.spef
report_round final 2_eco both
patch_record "final endpoints" [patch_endpoint_slacks [get_pins [concat $changed_pins $new_flop_pins]]]
patch_record "final new_cells" [eco_cell_slacks [patch_new_cells]]
report_checks -through [get_pins -of_objects [get_cells eco_gap_*]] -path_delay max {*}[corner_option SS] \
  -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} > $directory/eco_paths_final.rpt
report_checks -through [get_pins -of_objects [get_cells eco_gap_*]] -path_delay min {*}[corner_option FF] \
  -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} >> $directory/eco_paths_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/electrical.rpt
report_design_area
close $timing_record
lap written

