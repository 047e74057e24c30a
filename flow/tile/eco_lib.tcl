# A net that has the name of an instance is renamed, since a SPEF reader
# takes its nodes (net:12) for pins of that instance and drops them.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }
}

# The SDC is read again between two reads of the SPEF, so that port budgets
# count from the extracted clock arrival.
proc read_extracted {files} {
  dict for {corner file} $files {
    read_spef -corner $corner $file
  }
  read_tree_constraints
  dict for {corner file} $files {
    read_spef -corner $corner $file
  }
}

# long nets
# A net with more loads than one buffer should drive is split by location,
# and the driver of any other net gets at least twice its drive. The loads
# are halved at the median along the longer side of their box until a group
# has at most 24 loads and a half perimeter of at most 25 um.
set split_buffer BUFx6f_ASAP7_75t_L
set split_loads 24
set split_span 25.0

proc split_by_location {sinks span} {
  global split_loads
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $split_loads && $width + $height <= $span} {
    return [list $sinks]
  }
  set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [split_by_location [lrange $sinks 0 $half-1] $span] [split_by_location [lrange $sinks $half end] $span]]
}

proc repair_long_nets {nets report} {
  global split_buffer split_loads split_span
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  set resized 0
  set stream [open $report w]
  foreach net $nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        lappend sinks [list $sink_x $sink_y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $sinks] > $split_loads} {
      set groups [split_by_location $sinks [expr {$split_span * $units}]]
      foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]) / $units}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $units}]
        insert_buffer -load_pins [lmap sink $group {lindex $sink 2}] -buffer_cell $split_buffer \
          -buffer_name split -net_name split_net -location [list $x $y]
      }
      puts $stream "[$net getName]: [llength $sinks] loads split into [llength $groups] groups"
      incr split
    } elseif {$driver ne "NULL" && [regexp {^(.+)x(\d+)f?_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] master base drive flavour]} {
      set sizes {}
      foreach lib_cell [get_lib_cells ${base}x*_ASAP7_75t_$flavour] {
        set cell [get_name $lib_cell]
        if {[regexp "^${base}x(\\d+)f?_ASAP7_75t_$flavour\$" $cell -> size] && $size >= 2 * $drive && ![get_property $lib_cell dont_use]} {
          lappend sizes [list $size $cell]
        }
      }
      if {[llength $sizes]} {
        set cell [lindex [lsort -integer -index 0 $sizes] 0 1]
        replace_cell [[$driver getInst] getName] $cell
        puts $stream "[$net getName]: [llength $sinks] loads, [[$driver getInst] getName] from $master to $cell"
        incr resized
      }
    }
  }
  close $stream
  return [list $split $resized]
}

# nets of pins over a slew limit (ps)
proc nets_over_slew {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that the repair did not touch (run tile-route-4:
# pin SI of a lane register, in the second pass). The signal nets of each
# such pin's instance are then added to the unroute file and the session
# exits with status 3, and the stage starts it again, with those nets'
# wires destroyed before routing. Any other error stops the stage.
proc eco_detailed_route {drc_report router_log unroute_file} {
  set block [ord::get_db_block]
  utl::teeFileBegin $router_log
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set stream [open $router_log r]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set names {}
  foreach {line pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin of DRT-1231"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  if {[llength $names] == 0} {
    error "eco: DRT-1231 without a pin that this session could read"
  }
  set stream [open $unroute_file a]
  foreach name [lsort -unique $names] {
    puts $stream $name
  }
  close $stream
  puts "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins; [llength [lsort -unique $names]] nets listed to route again"
  exit 3
}

# nets listed by an earlier attempt's DRT-1231
proc listed_nets {unroute_file} {
  set nets {}
  if {![file exists $unroute_file]} {
    return $nets
  }
  set block [ord::get_db_block]
  set stream [open $unroute_file r]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $unroute_file is not in the database"
    }
    lappend nets $net
  }
  close $stream
  return $nets
}

# Every cell that is neither new nor resized is locked while the changed
# ones are legalized, so the routing of the rest stays valid. The nets of
# the changed cells and the listed nets lose their wires.
proc legalize_changed {masters extra_nets} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets $extra_nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list [llength $changed] [llength $nets]]
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

proc fill_cells {} {
  global kit_flavours
  set cells {}
  foreach flavour $kit_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${cell}_ASAP7_75t_$flavour
    }
  }
  return $cells
}
