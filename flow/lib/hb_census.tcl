# Census of the HB delay cells by the repair that placed them.
#
# Each stage loads the record of the stage before (hb_cells.txt beside its
# database), wraps every repair call in hb_repair, and saves the record with
# its database. A line of the record is one HB cell of the layout:
#   instance master stage call kind
# kind is that of the call: hold, setup or electrical; a call that repairs
# several things at once ("mixed") is resolved by the name that the repair
# gave the cell (hold* from hold repair, rebuffer* from setup repair's
# rebuffering, anything else from setup or electrical repair, which one such
# call cannot tell). A new cell of a hold call that is not named hold* is
# "unresolved". A cell that a call sized into an HB master counts for that
# call, recorded as CALL/sized. The saved record must name every HB cell of the layout and no
# other, or the stage fails.

proc hb_is_delay_cell {master_name} {
  return [string match "HB*" $master_name]
}

# HB cells of the layout: instance name to master name
proc hb_cells {} {
  set found [dict create]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[hb_is_delay_cell $master]} {
      dict set found [$inst getName] $master
    }
  }
  return $found
}

proc hb_record_file {stage} {
  return [file join [stage_dir $stage] hb_cells.txt]
}

# Loads the record that a stage saved; "none" starts an empty record, which
# the layout must match (no HB cell before the first repair that may place one)
proc hb_record_load {stage} {
  if {$stage eq "none"} {
    hb_record_load_file ""
  } else {
    hb_record_load_file [hb_record_file $stage]
  }
}

# The same from a file; an empty name starts an empty record
proc hb_record_load_file {file} {
  set ::hb_record [dict create]
  if {$file ne ""} {
    if {![file exists $file]} {
      error "hb: no record $file"
    }
    set channel [open $file r]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 5} {
        close $channel
        error "hb: $file line $number is not 'instance master stage call kind': $line"
      }
      lassign $line name master from call kind
      dict set ::hb_record $name [list $master $from $call $kind]
    }
    close $channel
  }
  hb_record_check "loaded"
}

# The record must list the layout's HB cells exactly
proc hb_record_check {when} {
  set cells [hb_cells]
  set missing {}
  foreach name [dict keys $cells] {
    if {![dict exists $::hb_record $name] || [lindex [dict get $::hb_record $name] 0] ne [dict get $cells $name]} {
      lappend missing $name
    }
  }
  set stale {}
  foreach name [dict keys $::hb_record] {
    if {![dict exists $cells $name]} {
      lappend stale $name
    }
  }
  if {[llength $missing] > 0 || [llength $stale] > 0} {
    error "hb: record $when does not match the layout: [llength $missing] HB cells unrecorded (first: [lrange $missing 0 4]), [llength $stale] recorded cells gone (first: [lrange $stale 0 4])"
  }
}

proc hb_kind {call_kind name} {
  if {$call_kind in {hold setup electrical}} {
    return $call_kind
  }
  if {$call_kind ne "mixed"} {
    error "hb: unknown kind of call $call_kind"
  }
  if {[string match "hold*" $name]} {
    return hold
  }
  if {[string match "rebuffer*" $name]} {
    return setup
  }
  return setup_or_electrical
}

# Runs a repair call in the caller's scope and records the HB cells it placed
# (new, or sized into an HB master) and those it took out
proc hb_repair {stage call kind script} {
  set before [hb_cells]
  set existing [dict create]
  foreach inst [[block] getInsts] {
    dict set existing [$inst getName] 1
  }
  set status [catch {uplevel 1 $script} message options]
  set after [hb_cells]
  set added [dict create]
  dict for {name master} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $master} {
      continue
    }
    set resolved [hb_kind $kind $name]
    set how $call
    if {[dict exists $existing $name]} {
      # a cell that was there before, sized into an HB master by the call
      set how "$call/sized"
    } elseif {$kind eq "hold" && ![string match "hold*" $name]} {
      # a new cell of a hold call that hold repair did not name: a setup or
      # electrical pass inside the call may have placed it
      set resolved unresolved
    }
    dict set ::hb_record $name [list $master $stage $how $resolved]
    dict incr added $resolved
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      dict unset ::hb_record $name
      incr removed
    }
  }
  set summary {}
  dict for {resolved count} $added {
    lappend summary "$count $resolved"
  }
  puts [format "hb: %s %s (%s): %s placed, %d taken out, %d in the layout" $stage $call $kind \
    [expr {[llength $summary] ? [join $summary ", "] : "none"}] $removed [dict size $after]]
  if {$status} {
    return -options $options $message
  }
  return $message
}

proc hb_record_save {stage} {
  hb_record_check "of stage $stage"
  set file [hb_record_file $stage]
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel "# HB delay cells of the layout by the repair that placed them (flow/lib/hb_census.tcl)"
  puts $channel "# instance master stage call kind"
  foreach name [lsort [dict keys $::hb_record]] {
    puts $channel [list $name {*}[dict get $::hb_record $name]]
  }
  close $channel
}

# Counts of the record: stage, call and kind to number of cells
proc hb_record_counts {} {
  set counts [dict create]
  dict for {name entry} $::hb_record {
    lassign $entry master stage call kind
    dict incr counts [list $stage $call $kind]
  }
  return $counts
}
