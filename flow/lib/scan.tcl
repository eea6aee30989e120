# Scan: flip-flop swap after the floorplan, chains stitched by placement

# The twin has more pins, so the master can't be swapped in place: a new
# instance takes the old one's name, nets and place.
proc replace_with_twin {inst twin scan_enable} {
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create [block] $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ni {NONE UNPLACED}} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  return $scan
}

# Each DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have QN
# only, so the functional polarity is kept; SE goes to the scan enable at once
# so that placement and repair see its full load.
proc swap_scan_flops {} {
  set scan_enable [[block] findNet $::design(scan_enable)]
  if {$scan_enable eq "NULL"} {
    error "scan: no net $::design(scan_enable)"
  }
  set swapped 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> size suffix]} {
      continue
    }
    set twin [[ord::get_db] findMaster SDFH$size$suffix]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $name"
    }
    replace_with_twin $inst $twin $scan_enable
    incr swapped
  }

  # every sequential cell left is a scan flop, a clock gate or a macro
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    if {![regexp {^(SDFH|ICG)} [$master getName]]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  if {$swapped == 0} {
    error "scan: no flip-flops to swap"
  }
  puts "scan: $swapped flip-flops swapped to their scan twins"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock port behind a flip-flop, through clock gates, buffers and inverters
proc clock_source_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_sync_first_stage {inst} {
  return [regexp $::design(sync_first_stage) [$inst getName]]
}

# Serpentine order over stripes of the given height, south to north; lsort is
# stable, so the major key is sorted last
proc serpentine {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int(floor([to_um $y] / $stripe))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap item $sorted {lindex $item 3}]
}

# Splits flip-flops into vertical slices of equal count, west to east
proc slices_by_x {flops count} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $x [$inst getName] $inst]
  }
  set sorted [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
  set slices {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * $total / $count}]
    set to [expr {($i + 1) * $total / $count - 1}]
    lappend slices [lrange $sorted $from $to]
  }
  return $slices
}

# Serpentine order within each clock net (a clock gate's output, or the
# ungated clock), the nets in the serpentine order of their first flip-flop.
# Neighbours on a chain then share a clock gate, and so are clocked by one
# branch of the tree: the clock tree builder clusters each gate's registers
# by place, so most neighbours share a leaf too. This matters most to a
# layout that keeps the chain order as it stands (the strip revision), where
# a shift path between two branches needs hold delay cells.
proc gated_serpentine {flops stripe} {
  set groups [dict create]
  foreach inst [serpentine $flops $stripe] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {net members} $groups {
    lappend order {*}$members
  }
  return $order
}

# A synchronizer's first stage may sit anywhere in a chain but at its end,
# where the scan output would load it.
proc keep_sync_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set at $last
  while {$at >= 0 && [is_sync_first_stage [lindex $chain $at]]} {
    incr at -1
  }
  if {$at < 0} {
    error "scan: a chain holds synchronizer first stages only"
  }
  if {$at != $last} {
    set keep [lindex $chain $at]
    set chain [lreplace $chain $at $at]
    lappend chain $keep
  }
  return $chain
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan output port keeps its buffer; only the buffer's input moves from
# the tie cell to the chain's last flip-flop.
proc connect_scan_out {port net} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan: $port is not driven by a buffer"
  }
  set input [$driver findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  return $old
}

# A tie cell left without loads is removed
proc remove_idle_ties {nets} {
  foreach net [lsort -unique $nets] {
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
}

# Chains by clock domain, stitched in placement order within each clock net. The chain file lists
# every flip-flop with the inversion from its SI to its QN (SDFH has QN only,
# so each one inverts) and the inversions counted from the scan input.
proc stitch_scan_chains {chain_file} {
  set by_domain [dict create]
  foreach inst [scan_flops] {
    set port [clock_source_port $inst]
    if {$port eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    dict lappend by_domain $port $inst
  }
  foreach domain [dict keys $by_domain] {
    if {![dict exists $::design(scan_chains) $domain]} {
      error "scan: [llength [dict get $by_domain $domain]] flip-flops on $domain, which has no chains"
    }
  }

  set out [open $chain_file w]
  puts $out "# scan chains, instances by hierarchical name without escapes"
  puts $out "# chain position instance domain si_to_qn_inversion inversions_from_scan_in"
  set old_nets {}
  dict for {domain indices} $::design(scan_chains) {
    if {![dict exists $by_domain $domain]} {
      error "scan: no flip-flops on $domain"
    }
    set slices [slices_by_x [dict get $by_domain $domain] [llength $indices]]
    foreach index $indices slice $slices {
      if {[llength $slice] == 0} {
        error "scan: chain $index on $domain is empty"
      }
      set chain [keep_sync_off_end [gated_serpentine $slice $::design(scan_stripe)]]

      set previous [[[block] findBTerm "$::design(scan_in)\[$index\]"] getNet]
      set parity 0
      set position 0
      foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [net_of_output $inst QN]
        set parity [expr {1 - $parity}]
        puts $out [format "%d %d %s %s 1 %d" $index $position [string map {\\ ""} [$inst getName]] $domain $parity]
        incr position
      }
      lappend old_nets [connect_scan_out "$::design(scan_out)\[$index\]" $previous]
      puts $out [format "# chain %d domain %s length %d scan_in %s\[%d\] scan_out %s\[%d\] inversion_parity %d" \
        $index $domain $position $::design(scan_in) $index $::design(scan_out) $index $parity]
      puts "scan: chain $index on $domain, $position flip-flops, inversion parity $parity"
    }
  }
  close $out
  remove_idle_ties $old_nets
}

proc read_chain_file {file} {
  set chains [dict create]
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line index position name domain
    dict lappend chains $index [list $position $name $domain]
  }
  close $in
  if {[dict size $chains] == 0} {
    error "scan: no chains in $file"
  }
  return $chains
}

proc find_flop {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    # chain files hold names without escapes
    foreach candidate [scan_flops] {
      if {[string map {\\ ""} [$candidate getName]] eq $name} {
        return $candidate
      }
    }
    error "scan: no flip-flop $name"
  }
  return $inst
}

# Buffers and inverters left without loads by a new stitch are removed
proc remove_unloaded {cells} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $cells {
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads > 0} {
        lappend kept $inst
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
      if {$input ne "NULL"} {
        set driver ""
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver ne "" && [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
          lappend kept $driver
        }
      }
    }
    set cells [lsort -unique $kept]
  }
  return $removed
}

# Buffers and inverters between a net and the flip-flop output that feeds it
proc stitch_cells_behind {net} {
  set cells {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# After the clock tree, each chain keeps its flip-flops but takes them leaf
# by leaf: neighbours on one leaf share their whole clock path, so their SI
# hold needs no delay cells. Leaves follow in the order of the placement stitch.
proc reorder_chains_by_leaf {chain_in chain_out} {
  set chains [read_chain_file $chain_in]
  set out [open $chain_out w]
  puts $out "# scan chains, instances by hierarchical name without escapes"
  puts $out "# chain position instance domain si_to_qn_inversion inversions_from_scan_in"
  set loose {}
  set across 0
  dict for {index entries} $chains {
    set flops {}
    set domain [lindex $entries 0 2]
    foreach entry [lsort -integer -index 0 $entries] {
      lappend flops [find_flop [lindex $entry 1]]
    }

    # entry and exit of the chain as it stands
    set first_si [[lindex $flops 0] findITerm SI]
    set source [$first_si getNet]
    set tail ""
    set last_qn [[[lindex $flops end] findITerm QN] getNet]
    set port_net [[[block] findBTerm "$::design(scan_out)\[$index\]"] getNet]
    # The port's own buffer is the tail. Repair may have put a buffer of the
    # last flip-flop's functional loads between it and the flip-flop; that
    # buffer keeps its input, so the functional loads stay where they are.
    set behind [stitch_cells_behind $port_net]
    if {[llength $behind] > 0} {
      set tail [lindex $behind 0]
    }
    if {$tail eq "" || [lsearch -exact [lmap cell $behind {[$cell findITerm A] getNet}] $last_qn] < 0} {
      error "scan: chain $index does not end on a buffer of $::design(scan_out)\[$index\]"
    }

    # leaf groups in order of first appearance
    set groups [dict create]
    foreach inst $flops {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    dict for {leaf members} $groups {
      lappend order {*}$members
    }
    set order [keep_sync_off_end $order]
    set across [expr {$across + [dict size $groups] - 1}]

    # new stitch
    set previous $source
    set parity 0
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend loose {*}[stitch_cells_behind [$si getNet]]
      $si disconnect
      $si connect $previous
      set previous [net_of_output $inst QN]
      set parity [expr {1 - $parity}]
      puts $out [format "%d %d %s %s 1 %d" $index $position [string map {\\ ""} [$inst getName]] $domain $parity]
      incr position
    }
    set input [$tail findITerm A]
    $input disconnect
    $input connect $previous
    puts $out [format "# chain %d domain %s length %d scan_in %s\[%d\] scan_out %s\[%d\] inversion_parity %d" \
      $index $domain $position $::design(scan_in) $index $::design(scan_out) $index $parity]
  }
  close $out
  set removed [remove_unloaded [lsort -unique $loose]]
  puts "scan: chains reordered by clock leaf, $across leaf changes in all, $removed idle buffers removed"
}
