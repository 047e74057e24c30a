# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree exists and whenever the
# parasitics that set the arrival change.
proc read_tree_constraints {} {
  global sdc_files flow_free_ports
  set ::clock_tree_built 1
  read_constraints $sdc_files
  foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
  }
  if {[llength $flow_free_ports]} {
    set_false_path -setup -from [get_ports $flow_free_ports]
  }
}

# latency, skew and slew at the register clock pins
proc report_tree {name clock} {
  global report_dir
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set stream [open $report_dir/$name.clock.rpt w]
  foreach corner [dict keys $means] {
    set latencies {}
    dict for {pin corners} $pins {
      lappend latencies [dict get $corners $corner]
    }
    set mean [dict get $means $corner]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $stream [format "%s_latency_mean_ps %.1f" $corner [expr {1e12 * $mean}]]
    puts $stream [format "%s_latency_min_ps %.1f" $corner [expr {1e12 * $low}]]
    puts $stream [format "%s_latency_max_ps %.1f" $corner [expr {1e12 * $high}]]
    puts $stream [format "%s_skew_ps %.1f" $corner [expr {1e12 * ($high - $low)}]]
    puts $stream [format "%s_off_mean_ps %.1f" $corner [expr {1e12 * max($high - $mean, $mean - $low)}]]
  }
  set slews {}
  dict for {pin corners} $pins {
    lappend slews [list [get_property $pin slew_max] [sta::get_full_name $pin]]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
  puts $stream [format "clock_pin_slew_max_ps %.1f %s" $slew $pin]
  puts $stream "registers [dict size $pins]"
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      incr buffers
    }
  }
  puts $stream "clock_buffers $buffers"
  close $stream
  report_clock_skew -setup -digits 1 >> $report_dir/$name.clock.rpt
}

# nearest clock gate above a clock pin, through buffers and inverters
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return $inst
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return NULL
}

# Mean slow-corner latency of the registers behind each clock gate, and
# of the ungated registers under the name root.
proc gate_latencies {clock} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set sums [dict create]
  dict for {pin corners} $pins {
    set gate [clock_gate_above [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]]
    set key [expr {$gate eq "NULL" ? "root" : $gate}]
    dict update sums $key entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0}}] total count
      set entry [list [expr {$total + [dict get $corners slow]}] [incr count]]
    }
  }
  set means [dict create]
  dict for {key entry} $sums {
    dict set means $key [expr {1e12 * [lindex $entry 0] / [lindex $entry 1]}]
  }
  return $means
}

# Gated branches
# The tree builder balances the branches behind clock gates against the
# ungated registers only coarsely, and leaves them early. A buffer goes in
# front of the clock pin of each gate whose registers all arrive early by
# more than the tolerance (about half the buffer's delay), so the gate's own
# enable check moves with its registers. Gates are done from the root down,
# a level at a time, and a gate moves only as far as its latest group
# allows, so no branch below it is pushed past the ungated registers.
proc balance_clock_gates {clock cell tolerance rounds} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inserted 0
  for {set level 0} {$level < 4} {incr level} {
    for {set round 0} {$round < $rounds} {incr round} {
      set means [gate_latencies $clock]
      set target [dict get $means root]

      # latest group under each gate of this level
      set latest [dict create]
      dict for {gate mean} $means {
        if {$gate eq "root"} {
          continue
        }
        set chain {}
        for {set above $gate} {$above ne "NULL"} {set above [clock_gate_above [$above findITerm CLK]]} {
          set chain [linsert $chain 0 $above]
        }
        if {[llength $chain] > $level} {
          set owner [lindex $chain $level]
          if {![dict exists $latest $owner] || [dict get $latest $owner] < $mean} {
            dict set latest $owner $mean
          }
        }
      }

      set moved 0
      dict for {gate mean} $latest {
        if {$target - $mean <= $tolerance} {
          continue
        }
        set pin [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        insert_buffer -load_pins [get_pins [$gate getName]/CLK] \
          -buffer_cell $cell -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name clkdelay -net_name clkdelay
        incr moved
      }
      puts [format "clock gates, level %d round %d: ungated registers at %.1f ps, %d gates delayed" $level $round $target $moved]
      if {$moved == 0} {
        break
      }
      incr inserted $moved
      detailed_placement
      estimate_parasitics -placement
    }
  }
  return $inserted
}
