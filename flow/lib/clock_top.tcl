# The designed top of the clk tree, and the measures of a tree by region:
# band west, band east (the band above the macro row, split at the middle
# channel) and the east block (the rows east of the payload macros).
# Sourced by the clock tree stage and by the measuring script; needs
# outline.tcl and common.tcl.

# The floorplan's figures that the top and the regions are derived from, in
# um: the middle channel between the macro groups, the foot of the band and
# the west edge of the east block. They depend only on the macro row and the
# margins, so both revisions get the same figures.
proc clock_floorplan {} {
  set outline [compute_outline 0]
  lassign [dict get $outline middle] kind middle_x0 middle_x1
  return [dict create middle_x0 $middle_x0 middle_x1 $middle_x1 \
    middle_x [expr {($middle_x0 + $middle_x1) / 2.0}] \
    band_y0 [dict get $outline band_y0] east_x0 [dict get $outline east_x0] \
    row_height [dict get $outline row_height] site_width [dict get $outline site_width]]
}

# Region of a point given in um
proc clock_region {figures x y} {
  if {$y >= [dict get $figures band_y0] - 1e-6} {
    if {$x < [dict get $figures middle_x]} {
      return band_west
    }
    return band_east
  }
  if {$x >= [dict get $figures east_x0] - 1e-6} {
    return east_block
  }
  return macro_row
}

proc clock_regions {} {
  return {band_west band_east east_block}
}

# Buffers and inverters on the way from a register's clock pin up to the
# clock port, and the clock gates passed; returns {buffers gates}
proc clock_depth {iterm} {
  set buffers 0
  set gates 0
  set net [$iterm getNet]
  for {set guard 0} {$guard < 64} {incr guard} {
    if {$net eq "NULL"} {
      error "clock_depth: [[$iterm getInst] getName] has an unconnected clock path"
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list $buffers $gates]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      error "clock_depth: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock_depth: [$inst getName] ($master) on a clock path is neither buffer nor gate"
    }
  }
  error "clock_depth: no port within 64 cells of [[$iterm getInst] getName]"
}

# Register clock pins of a clock (macros left out), each with its instance's
# place and region: a list of {pin_name x y region iterm}
proc clock_register_pins {clock figures} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match "fakeram*" [get_property $cell ref_name]]} {
      continue
    }
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      error "clock_register_pins: no instance [get_full_name $cell]"
    }
    set box [$inst getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend found [list $pin $x $y [clock_region $figures $x $y] $iterm]
  }
  if {[llength $found] == 0} {
    error "clock_register_pins: clock $clock has no registers"
  }
  return $found
}

# Lines of the clock measure for one clock: spread at each loaded corner
# ("max" side read at the slow corner, "min" at the fast one), mean per
# region, and depth in buffers from the port
proc clock_region_lines {clock corners} {
  set figures [clock_floorplan]
  set pins [clock_register_pins $clock $figures]
  set lines {}
  foreach {corner side} $corners {
    set all {}
    set by_region [dict create]
    foreach entry $pins {
      lassign $entry pin x y region
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival eq "" || ![string is double -strict $arrival]} {
        error "clock_region_lines: no arrival at [get_full_name $pin]"
      }
      lappend all $arrival
      dict lappend by_region $region $arrival
    }
    set sorted [lsort -real $all]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    lappend lines [format "clock %s %s registers %d min_ps %.1f max_ps %.1f spread_ps %.1f mean_ps %.1f" \
      $clock $corner [llength $all] $low $high [expr {$high - $low}] $mean]
    set means {}
    foreach region [concat [clock_regions] macro_row] {
      if {![dict exists $by_region $region]} {
        continue
      }
      set values [dict get $by_region $region]
      set sorted [lsort -real $values]
      set region_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      if {$region ne "macro_row"} {
        lappend means $region_mean
      }
      lappend lines [format "region %s %s %s registers %d min_ps %.1f max_ps %.1f mean_ps %.1f" \
        $clock $corner $region [llength $values] [lindex $sorted 0] [lindex $sorted end] $region_mean]
    }
    if {[llength $means] > 1} {
      set sorted [lsort -real $means]
      lappend lines [format "region_means %s %s apart_ps %.1f" $clock $corner \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
  }
  set depths {}
  set gates {}
  foreach entry $pins {
    lassign [clock_depth [lindex $entry 4]] buffers gated
    lappend depths $buffers
    lappend gates $gated
  }
  set depths [lsort -integer $depths]
  set gates [lsort -integer $gates]
  lappend lines [format "depth %s buffers_min %d buffers_max %d gates_min %d gates_max %d" \
    $clock [lindex $depths 0] [lindex $depths end] [lindex $gates 0] [lindex $gates end]]
  return $lines
}

# The root buffer of the designed top: placed at the foot of the band above
# the middle channel, between the clock port and everything the port drove.
# The port's wire runs up the channel, which takes no cells. Returns the
# instance.
proc place_clock_root {port master name} {
  set figures [clock_floorplan]
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "place_clock_root: no port $port"
  }
  set net [$bterm getNet]
  set root [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$root eq "NULL"} {
    error "place_clock_root: cannot make $name of $master"
  }
  set out [odb::dbNet_create [block] "${name}_net"]
  $out setSigType CLOCK
  set moved 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    $iterm disconnect
    $iterm connect $out
    incr moved
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $out
  # centred on the channel, in the first band row
  lassign [master_size $master] width height
  set site [dict get $figures site_width]
  set x [expr {round(([dict get $figures middle_x] - $width / 2.0) / $site) * $site}]
  set y [dict get $figures band_y0]
  $root setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
  $root setOrient R0
  $root setPlacementStatus PLACED
  puts [format "clock top: %s (%s) at x %.3f y %.3f um drives the %d loads of %s" \
    $name $master $x $y $moved $port]
  return $root
}
