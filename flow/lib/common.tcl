# Procs shared by the layout stages

proc flow_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $::env($name)
}

# The flow's generation: 1.1 builds the layouts of release 1.1 (the tree's
# top left to the builder, HB delay cells free for every repair after the
# tree); 1.3 builds the designed top of the clk tree and keeps HB cells for
# hold repair alone (backend document, "Clock tree"). make passes it.
proc flow_generation {} {
  set generation [flow_env FLOW_GENERATION]
  if {$generation ni {1.1 1.3}} {
    error "flow: FLOW_GENERATION is $generation, not 1.1 or 1.3"
  }
  return $generation
}

proc stage_dir {stage} {
  return [file join [flow_env FLOW_BUILD] $stage]
}

proc stage_file {stage suffix} {
  return [file join [stage_dir $stage] $::design(name)$suffix]
}

# libraries
proc read_libraries {} {
  set platform $::design(platform)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::design(vts) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::design(macros) {
    read_lef $platform/lef/$macro.lef
  }

  # Cell libraries come first: the first Liberty file sets the time unit (ps).
  # The macros have one typical view, which serves every corner.
  set corners [list $::design(corner)]
  if {[info exists ::design(timing_corners)]} {
    set corners $::design(timing_corners)
  }
  set corner_option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    foreach vt $::design(vts) {
      set pattern "$platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_\[0-9\]*"
      set files [lsort [glob -nocomplain $pattern]]
      if {[llength $files] != 5} {
        error "flow: expected 5 Liberty files for ${vt}VT $corner, found [llength $files]"
      }
      foreach file $files {
        read_liberty {*}$corner_option $file
      }
    }
    foreach macro $::design(macros) {
      read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
    }
  }
}

proc set_layer_parasitics {} {
  source $::design(platform)/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_netlist {} {
  read_verilog [flow_env FLOW_NETLIST]
  link_design $::design(top)
}

proc load_stage {stage} {
  read_db [stage_file $stage .odb]
}

proc save_stage {stage} {
  file mkdir [stage_dir $stage]
  write_db [stage_file $stage .odb]
  write_def [stage_file $stage .def]
  # taps and filler are layout only, so the netlist leaves them out
  write_verilog -remove_cells $::design(physical_cells) [stage_file $stage .v]
}

# database queries
proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_um {value} {
  return [expr {double($value) / [dbu]}]
}

proc instances_of {master_name} {
  set by_name [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

# Logic area: every placeable standard cell, taps and fillers excluded. A
# flip-flop that has no scan twin yet counts at its twin's area, so the
# outline fits the scan-inserted netlist.
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set master [scan_twin $master]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

proc scan_twin {master} {
  if {![regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix]} {
    return $master
  }
  if {![dict exists $::design(scan_twins) $base]} {
    return $master
  }
  set twin [[ord::get_db] findMaster [dict get $::design(scan_twins) $base]$suffix]
  if {$twin eq "NULL"} {
    error "flow: no scan twin for [$master getName]"
  }
  return $twin
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "flow: no LEF master $master_name"
  }
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

proc site_size {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::design(site)]
    if {$site ne "NULL"} {
      return [list [to_um [$site getWidth]] [to_um [$site getHeight]]]
    }
  }
  error "flow: no site $::design(site)"
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Ports of a bus in bit order, or the single port of that name
proc bus_bits {name} {
  set bits {}
  set prefix "$name\["
  foreach bterm [[block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string first $prefix $port] == 0 && [string index $port end] eq "\]"} {
      set index [string range $port [string length $prefix] end-1]
      if {[string is digit -strict $index]} {
        lappend bits [list $index $port]
      }
    }
  }
  if {[llength $bits] == 0} {
    error "flow: no port $name"
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

proc ports_in_order {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[bus_bits $name]
  }
  return $ports
}
