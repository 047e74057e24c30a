set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/kit.tcl
source $::env(FLOW_SETUP)
source $flow_lib/scan.tcl
source $flow_lib/report.tcl

# Synthesis keeps bus ports whole, so the database names their bits without
# escapes (scan_in[0]). This takes the place of the escaped lookup in scan.tcl.
proc port_bterm {name} {
  return [[ord::get_db_block] findBTerm $name]
}

set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
source $kit_home/liberty_suppressions.tcl

proc read_kit_lefs {} {
  global kit_tech_lef kit_cell_lefs macro_lefs
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc read_corners {corners} {
  global kit_libs macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $kit_libs($corner) $macro_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Object queries fail on no match while the constraints are read, so a
# stale name stops the stage instead of leaving a warning in the log.
proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

proc open_stage {database} {
  global kit_layer_rc sdc_files routing_layers_signal routing_layers_clock flow_free_ports block_dir
  read_db $database
  read_corners {slow fast}
  set_dont_use [get_lib_cells $::kit_dont_use]
  source $kit_layer_rc
  source $block_dir/clock.tcl
  set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
  set ::clock_tree_built 0
  read_constraints $sdc_files
  foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
  }
  # The shift mode times these at the scan period. Here only their hold counts.
  if {[llength $flow_free_ports]} {
    set_false_path -setup -from [get_ports $flow_free_ports]
  }
}
