# registers on port paths
# A register counts when its D input is reached from an input port, or its
# output reaches an output port, through combinational cells only. Tiles and
# SRAMs end the search. The ports that the flow leaves free are constant in
# every functional mode and are left out.
proc port_registers {} {
  global flow_free_ports
  set block [ord::get_db_block]
  set skip $flow_free_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set found [dict create]
  foreach direction {INPUT OUTPUT} {
    set queue {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getName] ni $skip && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
          continue
        }
        set sequential [expr {[$master findMTerm CLK] ne "NULL"}]
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
          if {$sequential && [[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          } elseif {!$sequential} {
            foreach next [$inst getITerms] {
              if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
                lappend queue [$next getNet]
              }
            }
          }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {$sequential} {
            dict set found [$inst getName] 1
          } else {
            foreach next [$inst getITerms] {
              if {[$next isInputSignal] && [$next getNet] ne "NULL"} {
                lappend queue [$next getNet]
              }
            }
          }
        }
      }
    }
  }
  return $found
}

# offset of each register clock pin from the register mean, in ps by corner
proc register_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict for {corner time} $corners {
      dict set offsets $iterm $corner [expr {1e12 * ($time - [dict get $means $corner])}]
    }
  }
  return $offsets
}

proc clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc location_um {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc pin_um {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# pins in groups, each pin within reach of another in its group
proc pin_groups {iterms reach} {
  set groups {}
  foreach iterm $iterms {
    lassign [pin_um $iterm] x y
    set joined [list $iterm]
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [pin_um $member] mx my
        if {abs($mx - $x) + abs($my - $y) < $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end $joined]
  }
  return $groups
}

# registers on branch nets
# The builder leaves a few registers on a net that mainly feeds the next level
# of buffers, so they are clocked a buffer ahead of the leaves around them.
# Each moves to the output net of the nearest buffer on its net.
proc move_branch_registers {clock} {
  set moved 0
  dict for {iterm corners} [register_offsets $clock] {
    set net [$iterm getNet]
    set buffers {}
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[clock_buffer [$load getInst]]} {
        lappend buffers [$load getInst]
      } else {
        incr registers
      }
    }
    if {[llength $buffers] <= $registers} {
      continue
    }
    lassign [location_um [$iterm getInst]] x y
    set nearest {}
    foreach buffer $buffers {
      lassign [location_um $buffer] bx by
      lappend nearest [list [expr {abs($bx - $x) + abs($by - $y)}] $buffer]
    }
    set buffer [lindex [lsort -real -index 0 $nearest] 0 1]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    incr moved
  }
  return $moved
}

# clock pins of registers and gates over a slew, by the net that drives them
proc slow_clock_pins {limit} {
  set over [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      if {[get_property [get_pins [$inst getName]/$name] slew_max] > $limit} {
        dict lappend over [$iterm getNet] $iterm
      }
    }
  }
  return $over
}

# long clock leaves
# Sinks placed far from their leaf buffer (scan lockup latches on their
# chain, widely spread gated registers) see a slow edge. A group of them
# within the sibling distance of the leaf gets a buffer of the leaf's own
# size, fed from the net above the leaf and placed halfway to the group, so
# the group keeps its number of buffers. A group further out, or behind a
# gate, gets a repeater of the given cell halfway instead, because a long
# stub on the net above slows every leaf on it.
proc split_long_leaves {limit cell reach sibling_distance rounds} {
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set over [slow_clock_pins $limit]
    puts "long clock leaves, round $round: [dict size $over] nets over $limit ps"
    if {[dict size $over] == 0} {
      break
    }
    dict for {net iterms} $over {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set leaf [$driver getInst]
      lassign [pin_um $driver] dx dy

      foreach group [pin_groups $iterms $reach] {
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach iterm $group {
          lassign [pin_um $iterm] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set count [llength $group]
        set cx [expr {$sx / $count}]
        set cy [expr {$sy / $count}]
        set location [list [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}]]
        set sibling [expr {[clock_buffer $leaf] && abs($cx - $dx) + abs($cy - $dy) <= $sibling_distance}]
        insert_buffer -load_pins $pins -buffer_cell [expr {$sibling ? [[$leaf getMaster] getName] : $cell}] \
          -location $location -buffer_name clkbuf_split -net_name clknet_split
        if {$sibling} {
          set input [[[[lindex $group 0] getNet] getFirstOutput] getInst]
          set input [$input findITerm A]
          $input disconnect
          $input connect [[$leaf findITerm A] getNet]
        }
        incr inserted
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return $inserted
}

# clock leaves across the sram row
# A leaf whose driver sits on one side of the SRAM row can feed registers on
# the other side too. The placement estimate runs such a wire straight over
# the row, but global routing took it round the congested channel mouths
# (260 um of guides for a 61 um span, 234 ps of slew in run top-route-23).
# The far registers of each such leaf get a buffer of the driver's size on
# their own side, so one wire crosses the row instead of a branch each.
proc split_row_crossing_leaves {row_low row_high} {
  set crossing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set driver [$inst findITerm Y]
    if {[$driver getNet] eq "NULL" || ![sta::is_clock [get_pins [$inst getName]/Y]]} {
      continue
    }
    set driver_y [lindex [pin_um $driver] 1]
    if {$driver_y >= $row_low && $driver_y <= $row_high} {
      continue
    }
    set far {}
    foreach load [[$driver getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "CLK" || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set y [lindex [pin_um $load] 1]
      if {($driver_y < $row_low && $y > $row_high) || ($driver_y > $row_high && $y < $row_low)} {
        lappend far $load
      }
    }
    if {[llength $far]} {
      lappend crossing [list [[$inst getMaster] getName] $far]
    }
  }

  foreach entry $crossing {
    lassign $entry master loads
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach load $loads {
      lassign [pin_um $load] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    set count [llength $loads]
    insert_buffer -load_pins $pins -buffer_cell $master -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
      -buffer_name clkbuf_row -net_name clknet_row
  }
  detailed_placement
  estimate_parasitics -placement
  return [llength $crossing]
}

# slow clock wires
# Routed clock nets can be far slower than the placement estimate where the
# router takes M4 and M5 or goes around congestion (107 ps on one 80 um net
# at the spine's east end, against about 10 ps estimated). The loads whose
# wire delay at the slow corner is over the limit, and the register and
# gate clock pins over the slew, are found by driver. Each group of them
# gets a buffer of the driver's own size halfway along, or of the given cell
# behind a gate.
proc slow_clock_wires {clock limit slew} {
  sta::worst_slack_cmd max
  set slow [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|ICG)} $master]} {
      continue
    }
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set driver [$inst findITerm $output]
    if {[$driver getNet] eq "NULL" || ![sta::is_clock [get_pins [$inst getName]/$output]]} {
      continue
    }
    set start [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/$output] vertices] 0] rise]
    if {![dict exists $start $clock slow]} {
      continue
    }
    foreach load [[$driver getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set end [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set sink [expr {![[[$load getInst] getMaster] isBlock] && [[$load getMTerm] getName] eq "CLK"}]
      if {1e12 * ([dict get $end $clock slow] - [dict get $start $clock slow]) > $limit
          || ($sink && [get_property $pin slew_max] > $slew)} {
        dict lappend slow $driver $load
      }
    }
  }
  return $slow
}

proc repeat_clock_wires {slow cell reach} {
  set inserted 0
  dict for {driver loads} $slow {
    set inst [$driver getInst]
    lassign [pin_um $driver] dx dy
    foreach group [pin_groups $loads $reach] {
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $group {
        lassign [pin_um $load] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      set count [llength $group]
      insert_buffer -load_pins $pins -buffer_cell [expr {[clock_buffer $inst] ? [[$inst getMaster] getName] : $cell}] \
        -location [list [expr {($dx + $sx / $count) / 2.0}] [expr {($dy + $sy / $count) / 2.0}]] \
        -buffer_name clkbuf_repeat -net_name clknet_repeat
      incr inserted
    }
  }
  return $inserted
}

# early port registers
# Port budgets count from the register mean, so port registers earlier than
# the window at either corner get a delay buffer, one for each leaf net.
proc delay_early_port_registers {clock window cell rounds} {
  set ports [port_registers]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set early [dict create]
    set late 0
    dict for {iterm corners} [register_offsets $clock] {
      if {![dict exists $ports [[$iterm getInst] getName]]} {
        continue
      }
      set offsets [dict values $corners]
      if {[tcl::mathfunc::min {*}$offsets] < -$window} {
        dict lappend early [$iterm getNet] $iterm
      } elseif {[tcl::mathfunc::max {*}$offsets] > $window} {
        incr late
      }
    }
    puts "port registers, round $round: [dict size $early] leaf nets early, $late registers late by over $window ps"
    if {[dict size $early] == 0} {
      break
    }
    dict for {net iterms} $early {
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach iterm $iterms {
        lassign [location_um [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set count [llength $iterms]
      insert_buffer -load_pins $pins -buffer_cell $cell -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
        -buffer_name clkdelay_port -net_name clkdelay_port
      incr inserted
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return $inserted
}
