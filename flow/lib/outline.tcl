# Macro row, outline and pin procs for the floorplan

# Mirrored pairs along the row, west to east. The first macro of a pair is
# flipped so that both pin edges face the channel between them.
proc plan_macro_pairs {macros x pin_channel back_channel} {
  if {[llength $macros] % 2 != 0} {
    error "flow: macros come in pairs, got [llength $macros]"
  }
  set placements {}
  set channels {}
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i 2} {
    set west [lindex $macros $i]
    set east [lindex $macros [expr {$i + 1}]]
    set width [to_um [[$west getMaster] getWidth]]

    lappend placements [list $west $x MY]
    set x [expr {$x + $width}]
    lappend channels [list pin $x [expr {$x + $pin_channel}]]
    set x [expr {$x + $pin_channel}]
    lappend placements [list $east $x R0]
    set x [expr {$x + $width}]

    if {$i + 2 < $count} {
      lappend channels [list back $x [expr {$x + $back_channel}]]
      set x [expr {$x + $back_channel}]
    }
  }
  return [list $placements $channels $x]
}

# The outline is frozen with the RTL at the figures in design(die_size): the
# base outline, 294.84 x 147.42 um, which the cell area at the 40% starting
# utilization gave when the RTL was frozen. The band above the macro row takes
# every whole row between the macros and the north margin; the rows east of
# the payload pair are placeable too, beside the band. The cell area is only
# reported here (utilization against the frozen outline), never used to size it.
proc compute_outline {{cell_area ""}} {
  lassign $::design(core_margin) margin_south margin_north margin_west margin_east
  lassign [site_size] site_width row_height
  lassign $::design(macro_halo) halo_x halo_y
  lassign $::design(die_size) die_width die_height

  set context [instances_of $::design(context_master)]
  set payload [instances_of $::design(payload_master)]
  if {[llength $context] == 0 || [llength $payload] == 0} {
    error "flow: macros not found: [llength $context] context, [llength $payload] payload"
  }

  set x $margin_west
  lassign [plan_macro_pairs $context $x $::design(context_pin_channel) $::design(back_channel)] \
    context_places context_channels x
  set middle [list middle $x [expr {$x + $::design(middle_channel)}]]
  set x [expr {$x + $::design(middle_channel)}]
  lassign [plan_macro_pairs $payload $x $::design(payload_pin_channel) $::design(back_channel)] \
    payload_places payload_channels row_end

  # band rows start above the macros and their halo
  set macro_height [lindex [master_size $::design(context_master)] 1]
  set core_y0 $margin_south
  set band_y0 [expr {$core_y0 + [snap_up [expr {$macro_height + $halo_y}] $row_height]}]
  set row_width [snap_up [expr {$row_end + $margin_east}] $site_width]
  if {$die_width < $row_width - 1e-6} {
    error "flow: the frozen die width $die_width um is less than the macro row's $row_width um"
  }
  if {abs($die_width / $site_width - round($die_width / $site_width)) > 1e-6} {
    error "flow: the frozen die width $die_width um is not a whole number of sites"
  }
  set band_span [expr {($die_height - $margin_north - $band_y0) / $row_height}]
  set band_rows [expr {int(round($band_span))}]
  if {abs($band_span - $band_rows) > 1e-6 || $band_rows < 1} {
    error "flow: the frozen die height $die_height um leaves [format %.4f $band_span] band rows, not a whole number"
  }
  set band_y1 [expr {$band_y0 + $band_rows * $row_height}]
  set core_x1 [expr {$die_width - $margin_east}]
  set east_x0 [expr {$row_end + $halo_x}]
  set east_width [expr {$core_x1 - $east_x0}]
  if {$east_width < $::design(row_min_width) - 1e-6} {
    set east_width 0.0
  }
  set band_area [expr {($core_x1 - $margin_west) * $band_rows * $row_height}]
  set east_area [expr {$east_width * ($band_y0 - $core_y0)}]
  if {$cell_area eq ""} {
    set cell_area [standard_cell_area]
  }
  set core_x0 $margin_west
  set channels [concat $context_channels [list $middle] $payload_channels]
  if {$east_width > 0} {
    lappend channels [list halo $row_end $east_x0]
  } elseif {$core_x1 - $row_end > 1e-6} {
    lappend channels [list edge $row_end $core_x1]
  }

  return [dict create \
    die_width $die_width die_height $die_height \
    core_x0 $core_x0 core_x1 $core_x1 core_y0 $core_y0 core_y1 $band_y1 \
    band_y0 $band_y0 band_rows $band_rows row_height $row_height site_width $site_width \
    macro_y $core_y0 macro_top [expr {$core_y0 + $macro_height}] row_end $row_end \
    east_x0 $east_x0 east_width $east_width band_area $band_area east_area $east_area \
    places [concat $context_places $payload_places] channels $channels \
    middle $middle cell_area $cell_area side_pin_top $::design(side_pin_top)]
}

# The cell area that sized the outline, for a revision that must repeat it
proc write_outline_record {outline file} {
  set out [open $file w]
  puts $out [format "cell_area_um2 %.6f" [dict get $outline cell_area]]
  foreach key {die_width die_height band_rows} {
    puts $out "$key [dict get $outline $key]"
  }
  close $out
}

proc read_outline_record {file} {
  set record [dict create]
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[llength $line] == 2} {
      dict set record {*}$line
    }
  }
  close $in
  if {![dict exists $record cell_area_um2]} {
    error "flow: no cell area in $file"
  }
  return $record
}

proc report_outline {outline} {
  dict with outline {
    puts [format "outline: die %.3f x %.3f um, core %.3f-%.3f x %.3f-%.3f um" \
      $die_width $die_height $core_x0 $core_x1 $core_y0 $core_y1]
    puts [format "outline: band %.3f to %.3f um (%d rows), macro row %.3f to %.3f um" \
      $band_y0 $core_y1 $band_rows $macro_y $macro_top]
    set band [expr {($core_x1 - $core_x0) * ($core_y1 - $band_y0)}]
    set east [expr {$east_width * ($band_y0 - $core_y0)}]
    puts [format "outline: east block %.3f to %.3f um (%.3f um wide), %.1f um2" \
      $east_x0 $core_x1 $east_width $east]
    puts [format "outline: standard cells %.1f um2, band %.1f um2, placeable %.1f um2, %.1f%%" \
      $cell_area $band [expr {$band + $east}] [expr {100.0 * $cell_area / ($band + $east)}]]
    puts [format "outline: side pins below %.3f um" $side_pin_top]
    foreach channel $channels {
      lassign $channel kind x0 x1
      puts [format "outline: %s channel %.3f to %.3f um (%.3f um)" $kind $x0 $x1 [expr {$x1 - $x0}]]
    }
  }
}

proc place_macro_row {outline} {
  set y [dict get $outline macro_y]
  foreach place [dict get $outline places] {
    lassign $place inst x orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# Channels take wires only
proc block_channels {outline} {
  set dbu [dbu]
  set y0 [expr {round([dict get $outline core_y0] * $dbu)}]
  set y1 [expr {round([dict get $outline band_y0] * $dbu)}]
  foreach channel [dict get $outline channels] {
    lassign $channel kind x0 x1
    odb::dbBlockage_create [block] [expr {round($x0 * $dbu)}] $y0 [expr {round($x1 * $dbu)}] $y1
  }
}

# Track positions of a layer across its preferred direction, in um
proc track_positions {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "flow: no tracks on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set um {}
  foreach position $positions {
    lappend um [to_um $position]
  }
  return $um
}

proc nearest_free_track {tracks position taken} {
  set best ""
  foreach track $tracks {
    if {[dict exists $taken $track]} {
      continue
    }
    if {$best eq "" || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "flow: no free track near $position"
  }
  return $best
}

# Spreads ports evenly between two points of an edge, layers taken in turn,
# each pin on the nearest free track of its layer.
proc place_edge_pins {ports edge from to layers outline {edge_position ""}} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set pitch [expr {double($to - $from) / $count}]
  foreach layer $layers {
    set tracks($layer) [track_positions $layer]
    set taken($layer) [dict create]
  }
  if {$edge_position eq ""} {
    switch $edge {
      west  { set edge_position 0.0 }
      east  { set edge_position [dict get $outline die_width] }
      south { set edge_position 0.0 }
      north { set edge_position [dict get $outline die_height] }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set port [lindex $ports $i]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set along [nearest_free_track $tracks($layer) [expr {$from + ($i + 0.5) * $pitch}] $taken($layer)]
    dict set taken($layer) $along 1
    if {$edge eq "west" || $edge eq "east"} {
      set location [list $edge_position $along]
    } else {
      set location [list $along $edge_position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

# Every signal port placed once by the plan
proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "flow: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
  }
}
