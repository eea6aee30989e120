# Measures of the final layout: clock insertion delay and skew of each tree
# over every register and macro clock pin (own extraction), and wire length
source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl

read_libraries
load_stage final
read_constraints_after_tree
read_spef [stage_file final .spef]

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set out [open [file join [stage_dir final] measure.txt] w]
puts $out "# corner clock sinks kind count min_ps max_ps skew_ps (rising edge at the pin, propagated, own extraction)"
foreach corner [timing_corners] {
  foreach clock [clock_names] {
    set registers {}
    set macros {}
    foreach pin [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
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

# routed wire length of signal and clock nets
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
