# scan sinks behind a net, through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverters
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"
          || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
          || ($master eq "dispatch_tile" && [string match scan_in* $pin])} {
        lappend sinks [list $iterm $inverters]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverters + [string match INV* $master]}]]
        }
      }
    }
  }
  return $sinks
}

# Each link of a chain is {kind iterm inverters}, with the pin that it
# reaches: flop (SI), lockup (D) or tile (scan_in).
proc scan_trace {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set links {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "scan_order: chain $chain splits or stops at [$net getName] ([llength $sinks] scan sinks)"
    }
    lassign [lindex $sinks 0] iterm inverters
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend links [list flop $iterm $inverters]
      set net [[$inst findITerm QN] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend links [list lockup $iterm $inverters]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend links [list tile $iterm $inverters]
      return $links
    }
    if {$net eq "NULL"} {
      error "scan_order: chain $chain stops at [$inst getName]"
    }
  }
}

proc pin_xy {object} {
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$object getAvgXY] 1 2]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# half-perimeter of every hop from the entry through the flops to the exit
proc scan_run_wire {entry flops exit} {
  set total 0
  set from [pin_xy $entry]
  foreach inst $flops {
    set to [pin_xy [$inst findITerm SI]]
    set total [expr {$total + [distance $from $to]}]
    set from [pin_xy [$inst findITerm QN]]
  }
  return [expr {$total + [distance $from [pin_xy $exit]]}]
}

# A leaf net is entered at the flop nearest the last one and walked by
# nearest neighbour before the next leaf starts. The leaf nearest the exit
# goes last.
proc scan_run_order {flops entry exit} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst [$inst getLocation]]
  }
  set last ""
  if {[dict size $groups] > 1} {
    set target [pin_xy $exit]
    set best 1e30
    dict for {leaf members} $groups {
      foreach member $members {
        set gap [distance [lindex $member 1] $target]
        if {$gap < $best} {
          set best $gap
          set last $leaf
        }
      }
    }
  }

  set ordered {}
  set position [pin_xy $entry]
  while {[dict size $groups]} {
    set best 1e30
    set leaf ""
    dict for {name members} $groups {
      if {$name eq $last && [dict size $groups] > 1} {
        continue
      }
      foreach member $members {
        set gap [distance [lindex $member 1] $position]
        if {$gap < $best} {
          set best $gap
          set leaf $name
        }
      }
    }
    set members [dict get $groups $leaf]
    dict unset groups $leaf
    while {[llength $members]} {
      set best 1e30
      set index 0
      set pick 0
      foreach member $members {
        set gap [distance [lindex $member 1] $position]
        if {$gap < $best} {
          set best $gap
          set pick $index
        }
        incr index
      }
      lassign [lindex $members $pick] inst position
      lappend ordered $inst
      set members [lreplace $members $pick $pick]
    }
  }
  return $ordered
}

# leaf nets changed between neighbours of a run
proc scan_leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# buffers and inverters left driving nothing go, with their nets
proc drop_idle_drivers {nets} {
  set dropped 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $dropped
}

# The chains were stitched by location before the tree, so neighbours often
# sat on different leaf nets and each such shift path took hold buffers.
# Only flops between fixed points (scan_in port, lockup latch, tile scan_in
# pin) move, which keeps members, ends, latches and clock changes.
proc scan_reorder {chain_count} {
  global report_dir
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set stream [open $report_dir/scan_order.rpt w]
  puts $stream "chain flops runs leaf_changes_before leaf_changes_after wire_before_um wire_after_um"
  set totals {0 0 0 0}

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set links [scan_trace $chain]
    set entry [$block findBTerm "scan_in\[$chain\]"]
    set inverters 0
    foreach link $links {
      incr inverters [lindex $link 2]
    }
    set before [lmap link $links {[[lindex $link 1] getInst] getName}]

    # runs of one clock between fixed points
    set runs {}
    set run {}
    set clock ""
    foreach link $links {
      lassign $link kind iterm
      set inst [$iterm getInst]
      if {$kind eq "flop"} {
        set flop_clock [clock_root [$inst findITerm CLK]]
        if {[llength $run] && $flop_clock ne $clock} {
          error "scan_order: chain $chain changes clock at [$inst getName] without a lockup latch"
        }
        set clock $flop_clock
        lappend run $inst
        continue
      }
      if {[llength $run]} {
        lappend runs [list $entry $run $iterm]
        set run {}
      }
      set entry [expr {$kind eq "lockup" ? [$inst findITerm Q] : "NULL"}]
      set clock ""
    }

    set wire_before 0
    set wire_after 0
    set changes_before 0
    set changes_after 0
    set stale {}
    foreach entry_run $runs {
      lassign $entry_run from flops exit
      set wire_before [expr {$wire_before + [scan_run_wire $from $flops $exit]}]
      incr changes_before [scan_leaf_changes $flops]
      set ordered [scan_run_order $flops $from $exit]
      set wire_after [expr {$wire_after + [scan_run_wire $from $ordered $exit]}]
      incr changes_after [scan_leaf_changes $ordered]

      set input [[[lindex $flops 0] findITerm SI] getNet]
      foreach pin [concat [lmap inst $flops {$inst findITerm SI}] [list $exit]] {
        lappend stale [$pin getNet]
        $pin disconnect
      }
      set previous $input
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      $exit connect $previous
    }
    set dropped [drop_idle_drivers [lsort -unique $stale]]

    # members, fixed points and inversions checked against the old chain
    set after_links [scan_trace $chain]
    set after [lmap link $after_links {[[lindex $link 1] getInst] getName}]
    if {[lsort $after] ne [lsort $before] || [llength $after] != [llength $before]} {
      error "scan_order: chain $chain lost or gained members"
    }
    set after_inverters 0
    foreach link $after_links old $links {
      incr after_inverters [lindex $link 2]
      if {[lindex $old 0] ne "flop" && [lindex $link 0] ne [lindex $old 0]} {
        error "scan_order: chain $chain moved its [lindex $old 0] [[[lindex $old 1] getInst] getName]"
      }
      if {[lindex $old 0] ne "flop" && [lindex $link 1] ne [lindex $old 1]} {
        error "scan_order: chain $chain moved its [lindex $old 0] [[[lindex $old 1] getInst] getName]"
      }
    }
    set flop_count [llength [lsearch -all -index 0 $links flop]]
    if {($flop_count + $inverters) % 2 != ($flop_count + $after_inverters) % 2} {
      error "scan_order: chain $chain changed its inversion parity"
    }

    puts $stream [format "%d %d %d %d %d %.1f %.1f" $chain $flop_count [llength $runs] \
      $changes_before $changes_after [expr {$wire_before / $units}] [expr {$wire_after / $units}]]
    puts [format "scan order: chain %d, %d flops in %d runs, leaf changes %d to %d, SI wire %.0f to %.0f um, %d drivers dropped, parity %d" \
      $chain $flop_count [llength $runs] $changes_before $changes_after \
      [expr {$wire_before / $units}] [expr {$wire_after / $units}] $dropped [expr {($flop_count + $after_inverters) % 2}]]
    lset totals 0 [expr {[lindex $totals 0] + $changes_before}]
    lset totals 1 [expr {[lindex $totals 1] + $changes_after}]
    lset totals 2 [expr {[lindex $totals 2] + $wire_before / $units}]
    lset totals 3 [expr {[lindex $totals 3] + $wire_after / $units}]
  }
  puts $stream [format "total - - %d %d %.1f %.1f" {*}$totals]
  close $stream
  return $totals
}
