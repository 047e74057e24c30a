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
