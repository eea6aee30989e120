# Hand-off views of the routed block that need no timing: the LEF abstract,
# the netlists and the pin placement. They are written from the copy of the
# final database that the hand-off holds (HANDOFF_DIR/layout).
source flow/lib/common.tcl
source flow/[flow_env FLOW_BLOCK]/setup.tcl

set handoff [flow_env HANDOFF_DIR]
# the files take the level's name: an ECO level's database holds its
# released level's design
set name $design(name)
if {[info exists ::env(HANDOFF_NAME)] && $::env(HANDOFF_NAME) ne ""} {
  set name $::env(HANDOFF_NAME)
}

read_libraries
read_db [file join $handoff layout $name.odb]

foreach folder {lef netlist pins} {
  file mkdir [file join $handoff $folder]
}

# LEF abstract: outline, every pin with its shapes, the supply pins and the
# obstructions of each layer over the macros and the logic
write_abstract_lef [file join $handoff lef $name.lef]

# Physical-only cells are those whose master has no signal pin: taps, filler
# and decap, whatever the kit calls them
set physical {}
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach master_name [lsort [dict keys $masters]] {
  set master [dict get $masters $master_name]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical $master_name
  }
}
if {[llength $physical] == 0} {
  error "handoff: no physical-only cells found"
}
set out [open [file join $handoff netlist physical_only_cells.txt] w]
puts $out "# masters without a signal pin, left out of $name.v"
foreach master_name $physical {
  puts $out $master_name
}
close $out

# As routed: every instance, taps and filler too, with the supply connections.
# For simulation and equivalence: the same without the physical-only cells.
write_verilog -include_pwr_gnd [file join $handoff netlist $name.routed.v]
write_verilog -remove_cells $physical [file join $handoff netlist $name.v]

# Pin placement: one line a signal pin in a table, and the same pins as a
# DEF of pins only, which the pin comparison reads. Like the routed DEF, it
# names the module, which both revisions share.
set units [dbu]
set die [[block] getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc pin_edge {box die_box} {
  lassign $box x0 y0 x1 y1
  lassign $die_box dx0 dy0 dx1 dy1
  set edges {}
  if {$x0 <= $dx0} { lappend edges west }
  if {$x1 >= $dx1} { lappend edges east }
  if {$y0 <= $dy0} { lappend edges south }
  if {$y1 >= $dy1} { lappend edges north }
  if {[llength $edges] != 1} {
    return none
  }
  return [lindex $edges 0]
}

proc um {value} {
  return [format %.3f [to_um $value]]
}

set rows {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] == 0} {
    error "handoff: pin [$bterm getName] has no shape"
  }
  lappend rows [list [$bterm getName] [$bterm getIoType] $shapes]
}
set rows [lsort -dictionary -index 0 $rows]

set table [open [file join $handoff pins $name.pins.txt] w]
puts $table "# pin placement of $name: signal pins, die [um [lindex $die_box 2]] x [um [lindex $die_box 3]] um"
puts $table "# port direction edge layer x_um y_um shape_x0 shape_y0 shape_x1 shape_y1 (x, y: the shape's centre)"
foreach row $rows {
  lassign $row port direction shapes
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set edge [pin_edge [list $x0 $y0 $x1 $y1] $die_box]
    puts $table [format "%s %s %s %s %s %s %s %s %s %s" $port [string tolower $direction] $edge $layer \
      [format %.4f [to_um [expr {($x0 + $x1) / 2.0}]]] [format %.4f [to_um [expr {($y0 + $y1) / 2.0}]]] \
      [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}
close $table

# The DEF gives each pin's shape about its placed origin, here its lower left
set pins_def [open [file join $handoff pins $name.pins.def] w]
puts $pins_def "VERSION 5.8 ;"
puts $pins_def "DIVIDERCHAR \"/\" ;"
puts $pins_def "BUSBITCHARS \"\[\]\" ;"
puts $pins_def "DESIGN $design(top) ;"
puts $pins_def "UNITS DISTANCE MICRONS $units ;"
puts $pins_def [format "DIEAREA ( %d %d ) ( %d %d ) ;" {*}$die_box]
puts $pins_def "PINS [llength $rows] ;"
foreach row $rows {
  lassign $row port direction shapes
  puts $pins_def "    - $port + NET $port + DIRECTION $direction + USE SIGNAL"
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    puts $pins_def [format "      + PORT + LAYER %s ( 0 0 ) ( %d %d ) + FIXED ( %d %d ) N" \
      $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
  }
  puts $pins_def "      ;"
}
puts $pins_def "END PINS"
puts $pins_def "END DESIGN"
close $pins_def

puts "handoff: [llength $rows] signal pins, [llength $physical] physical-only masters: $physical"
