# Constraints and timing reports shared by the stages

# The functional constraints hold scan_en at 0. The flow leaves it free, so
# that the scan paths into SI get hold repair along with the functional ones.
# Sign-off holds scan_en constant in both modes and never times its own
# paths, so the flow doesn't either; electrical repair sizes its tree.
proc read_flow_constraints {} {
  read_sdc [flow_env FLOW_SDC]
  set scan_enable [get_ports $::design(scan_enable)]
  unset_case_analysis $scan_enable
  set_false_path -from $scan_enable
}

# Port budgets follow the tree once it is built
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

proc timing_corners {} {
  if {[info exists ::design(timing_corners)]} {
    return $::design(timing_corners)
  }
  return [list $::design(corner)]
}

proc clock_names {} {
  return [lsort [lmap clock [all_clocks] {get_name $clock}]]
}

proc corner_option {corner} {
  if {[llength [timing_corners]] > 1} {
    return [list -corner $corner]
  }
  return {}
}

# Worst and total negative slack of one path group, in ps
proc group_slack {group side corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side {*}[corner_option $corner] \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list "" 0.0 0]
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# WNS and TNS per clock and corner, the ten worst paths; sides: max, min or both
proc report_round {stage label {sides max}} {
  set directory [stage_dir $stage]
  file mkdir $directory
  set summary [open $directory/timing_$label.txt w]
  set groups [concat [clock_names] [list {path delay}]]
  if {$sides eq "both"} {
    set sides {max min}
  }
  foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach corner [timing_corners] {
      foreach group $groups {
        lassign [group_slack $group $side $corner] worst total failing
        if {$worst eq ""} {
          if {$group ne "path delay"} {
            error "report: no $check path in clock $group at $corner"
          }
          continue
        }
        set line [format "%s %s %s {%s} wns_ps %.1f tns_ps %.1f failing %d" \
          $label $check $corner $group $worst $total $failing]
        puts $summary $line
        puts "timing: $line"
      }
    }
  }
  close $summary

  set paths $directory/worst_paths_$label.rpt
  foreach side $sides {
    foreach corner [timing_corners] {
      report_checks -path_delay $side {*}[corner_option $corner] -group_path_count 10 -endpoint_path_count 1 \
        -format end >> $paths
      report_checks -path_delay $side {*}[corner_option $corner] -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} >> $paths
    }
  }
}
