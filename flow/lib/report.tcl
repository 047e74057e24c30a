proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE_WELLTAP CORE_SPACER ENDCAP BLOCK}} {
      lappend cells $inst
    }
  }
  return $cells
}

proc vt_mix {} {
  set mix [dict create L 0 R 0 SL 0]
  foreach inst [placed_cells] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr mix $flavour
    }
  }
  return $mix
}

# cells, taps and macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100 * $area / ([$core dx] * double([$core dy]))}]
}

proc report_floorplan {name} {
  global report_dir
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      incr taps
    }
  }
  set stream [open $report_dir/$name.rpt w]
  puts $stream [format "die_um %.3f %.3f" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
  puts $stream [format "core_um %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($units)}}]]
  puts $stream "rows [llength [$block getRows]]"
  puts $stream "cells [llength [placed_cells]]"
  puts $stream "taps $taps"
  puts $stream "ports [llength [$block getBTerms]]"
  puts $stream [format "utilization_pct %.1f" [utilization]]
  close $stream
}

proc report_stage {name} {
  global report_dir
  set file $report_dir/$name.rpt
  set mix [vt_mix]
  set total [tcl::mathop::+ {*}[dict values $mix]]
  set stream [open $file w]
  puts $stream [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
  puts $stream [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
  puts $stream [format "hold_wns_fast_ps %.1f" [sta::worst_slack -min -corner fast]]
  puts $stream [format "hold_wns_slow_ps %.1f" [sta::worst_slack -min -corner slow]]
  puts $stream [format "hold_tns_fast_ps %.1f" [sta::total_negative_slack -min -corner fast]]
  puts $stream [format "utilization_pct %.1f" [utilization]]
  puts $stream "cells $total"
  dict for {flavour count} $mix {
    puts $stream [format "cells_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $stream
  report_design_area >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/$name.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $report_dir/$name.hold.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/$name.drv.rpt
}

# Checks that stop the flow: an unconstrained endpoint or unclocked
# register, an instance off the grid or outside the die, and a supply pin
# or net that is not joined to the grid.
proc check_stage {name {legal 1}} {
  global report_dir
  set failures {}
  if {![check_setup -verbose > $report_dir/$name.check_setup.rpt]} {
    lappend failures "check_setup: see $name.check_setup.rpt"
  }

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend failures "[$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend failures "[$inst getName] lies outside the die"
    }
    if {[[$inst getMaster] isBlock]} {
      if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "[$inst getName] is off the manufacturing grid"
      }
      foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
          lappend failures "[$inst getName] overlaps [$other getName]"
        }
      }
      lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  # Before legalization no cell sits on a rail yet, so only the grid itself is traced.
  set scope [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$scope -error_file $report_dir/$name.$net.grid.rpt} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }

  set stream [open $report_dir/$name.checks.rpt w]
  puts $stream [join $failures \n]
  close $stream
  if {[llength $failures]} {
    error "[llength $failures] check failures, first: [lindex $failures 0]"
  }
}
