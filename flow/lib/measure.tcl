# Measures of the final layout: clock insertion delay and skew of each tree
# over every register and macro clock pin (own extraction), and wire length
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/outline.tcl
source flow/lib/clock_top.tcl
source flow/lib/hb_census.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl
source flow/[flow_env FLOW_BLOCK]/clock.tcl

# FLOW_STAGE names an earlier stage for a look before routing; its wires are
# then estimated from the placement, and no wire length is reported
set stage final
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) ne ""} {
  set stage $::env(FLOW_STAGE)
}
read_libraries
load_stage $stage
read_constraints_after_tree
if {$stage eq "final"} {
  read_spef [stage_file final .spef]
} else {
  set_layer_parasitics
  set_wire_rc -clock -layer $design(cts_wire_layer)
  estimate_parasitics -placement
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set out [open [file join [stage_dir $stage] measure.txt] w]
puts $out "# corner clock sinks kind count min_ps max_ps skew_ps (rising edge at the pin, propagated, own extraction)"
# With the slow and the fast corner loaded, a pin's latest arrival is the
# slow corner's and its earliest the fast corner's, both with the functional
# constraints' on-chip-variation derate (late 1.05, early 0.95) applied
lassign [timing_corners] slow fast
foreach {corner side} [list $slow max $fast min] {
  foreach clock [clock_names] {
    set registers {}
    set macros {}
    foreach pin [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival eq "" || ![string is double -strict $arrival]} {
        error "measure: no arrival at [get_full_name $pin]"
      }
      if {[string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macros $arrival
      } else {
        lappend registers $arrival
      }
    }
    if {[llength $registers] == 0} {
      error "measure: clock $clock has no register clock pins"
    }
    foreach {kind values} [list registers $registers macros $macros all [concat $registers $macros]] {
      if {[llength $values] == 0} {
        continue
      }
      lassign [spread $values] low high
      puts $out [format "%s %s %s %d %.1f %.1f %.1f" $corner $clock $kind [llength $values] $low $high [expr {$high - $low}]]
    }
  }
}

# Registers of each clock by region (band west, band east, east block):
# spread and mean at each corner, the regions' means, and the tree's depth
# in buffers from the port to the register
foreach clock [clock_names] {
  foreach line [clock_region_lines $clock [list $slow max $fast min]] {
    puts $out $line
  }
}

# SRAM paths: worst setup at the slow corner into the SRAM inputs (address
# and control, write data) and out of the read data, worst hold at the fast
# corner into the inputs, and the hold delay cells of the whole layout
proc worst_slack {side corner args} {
  set paths [find_timing_paths -path_delay $side {*}[corner_option $corner] -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "measure: no $side path at $corner for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

set sram_inputs {addr {addr_in* we_in ce_in} data {wd_in*}}
set macro_cells [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $macro_cells] == 0} {
  error "measure: no SRAM macros"
}
foreach master [lsort -unique [lmap cell $macro_cells {get_property $cell ref_name}]] {
  set cells [get_cells -filter "ref_name == $master"]
  dict for {kind patterns} $sram_inputs {
    set pins {}
    foreach cell $cells {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet "[get_full_name $cell]/$pattern"]
      }
    }
    puts $out [format "sram %s %s setup_%s_ps %.1f hold_%s_ps %.1f" $master $kind \
      $slow [worst_slack max $slow -to $pins] $fast [worst_slack min $fast -to $pins]]
  }
  set outputs {}
  foreach cell $cells {
    lappend outputs {*}[get_pins "[get_full_name $cell]/rd_out*"]
  }
  puts $out [format "sram %s read setup_%s_ps %.1f" $master $slow [worst_slack max $slow -through $outputs]]
}
# each SRAM's clock lead at FF over the registers that launch into it (the
# schedule's aim is 20 ps): the earliest launching register's clock arrival
# less the SRAM's clock pin arrival, both at the fast corner
set leads {}
foreach cell $macro_cells {
  set name [get_full_name $cell]
  set inputs {}
  foreach pattern {addr_in* we_in ce_in wd_in*} {
    lappend inputs {*}[get_pins -quiet "$name/$pattern"]
  }
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string match "*/CLK" [get_full_name $start]]} {
      lappend launch [get_property $start arrival_min_rise]
    }
  }
  if {[llength $launch] == 0} {
    error "measure: no register launches into $name"
  }
  set pin_arrival [get_property [get_pins "$name/clk"] arrival_min_rise]
  set lead [expr {[tcl::mathfunc::min {*}$launch] - $pin_arrival}]
  lappend leads $lead
  puts $out [format "sram_clock_lead %s %s_ps %.1f" $name $fast $lead]
}
set leads [lsort -real $leads]
puts $out [format "sram_clock_leads %s min_ps %.1f max_ps %.1f" $fast [lindex $leads 0] [lindex $leads end]]

# hold delay cells within four cells upstream of an SRAM input pin
set all_inputs {}
foreach cell $macro_cells {
  foreach pattern {addr_in* we_in ce_in wd_in*} {
    lappend all_inputs {*}[get_pins -quiet "[get_full_name $cell]/$pattern"]
  }
}
set near 0
foreach cell [get_fanin -to $all_inputs -only_cells -flat -levels 4] {
  if {[get_full_name $cell] ne "" && [string match "HB*" [get_property $cell ref_name]]} {
    incr near
  }
}
puts $out "hold_delay_cells_at_sram_inputs $near"
set hold_cells 0
foreach inst [[block] getInsts] {
  if {[string match "HB*" [[$inst getMaster] getName]]} {
    incr hold_cells
  }
}
puts $out "hold_delay_cells $hold_cells"
# the same cells by the repair that placed them, from the stages' record
hb_record_load $stage
set by_kind [dict create]
dict for {key count} [hb_record_counts] {
  lassign $key from call kind
  puts $out "hb_cells $from $call $kind $count"
  dict incr by_kind $kind $count
}
foreach kind {hold setup electrical setup_or_electrical unresolved} {
  puts $out "hb_cells_by_kind $kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]"
}

# routed wire length of signal and clock nets
if {$stage ne "final"} {
  close $out
  puts "measure: written [file join [stage_dir $stage] measure.txt]"
  exit
}
set signal 0
set clock 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set length [to_um [$wire getLength]]
  if {[$net getSigType] eq "CLOCK"} {
    set clock [expr {$clock + $length}]
  } else {
    set signal [expr {$signal + $length}]
  }
}
if {$signal <= 0} {
  error "measure: no routed signal wire found"
}
puts $out [format "wire_length_um signal %.0f clock %.0f total %.0f" $signal $clock [expr {$signal + $clock}]]
close $out
puts "measure: written [file join [stage_dir final] measure.txt]"
