source [file dirname [info script]]/../lib/stage.tcl
source $flow_lib/tree.tcl
open_stage $out_dir/route.odb

# A net that has the name of an instance is renamed, since a SPEF reader
# takes its nodes (net:12) for pins of that instance and drops them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# extracted parasitics
# The SDC is read again between two reads of the SPEF, so that port budgets
# count from the extracted clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
report_stage eco_routed
report_tree eco_routed core_clk

# repair
# Every cell that is neither new nor resized is locked while the new ones
# are legalized, so the routing of the rest stays valid.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
remove_fillers
global_route -start_incremental

# early clock leaves
# The leaves of the tree spread by about 70 ps at the slow corner after
# routing, and the worst paths run from late ungated registers into the
# earliest lane leaves. A leaf whose registers arrive more than 15 ps before
# the mean gets a delay buffer ahead of their clock pins.
lassign [::clock_arrival::measure core_clk] clock_name pins means
set mean [expr {1e12 * [dict get $means slow]}]
set leaves [dict create]
dict for {pin corners} $pins {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]
  dict lappend leaves [[$iterm getNet] getName] [list [expr {1e12 * [dict get $corners slow]}] $iterm]
}
set units [$block getDbUnitsPerMicron]
set delayed 0
dict for {leaf entries} $leaves {
  set sum 0.0
  set x 0.0
  set y 0.0
  set loads {}
  foreach entry $entries {
    lassign $entry latency iterm
    set sum [expr {$sum + $latency}]
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set count [llength $entries]
  if {$mean - $sum / $count > 15.0} {
    insert_buffer -load_pins $loads -buffer_cell $cts_delay_buffer -buffer_name clkleaf -net_name clkleaf_net \
      -location [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
    incr delayed
  }
}
puts "eco: $delayed clock leaves delayed, mean [format %.1f $mean] ps"

# nets over the slew limit
# repair_design judges a slew repair by an Elmore estimate on its own
# Steiner tree with the average wire RC. On a BUFx10 net of 74 loads over
# 45 x 22 um that put the worst load at 205 ps where the extracted wire gave
# 383 ps, so the net was counted as repaired and left as it was. Every net
# with a load within 10% of the limit on the extracted wires is therefore
# repaired here first. A net with more loads than one buffer should drive
# is split by location, and the driver of any other such net gets at least
# twice its drive. The margin is twice that of the resizer because the
# reroute below moved an untouched net of 76 loads from 297 to 319 ps.
set slew_limit [expr {0.9e12 * [rsz::default_max_slew]}]
set slow_nets {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] > $slew_limit} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[lsearch -exact $slow_nets $net] < 0} {
      lappend slow_nets $net
    }
  }
}

# The loads are halved at the median along the longer side of their box
# until a group has at most 24 loads and a half perimeter of at most 25 um.
set split_buffer BUFx6f_ASAP7_75t_L
set split_loads 24
set split_span [expr {25.0 * $units}]
proc split_by_location {sinks} {
  global split_loads split_span
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $split_loads && $width + $height <= $split_span} {
    return [list $sinks]
  }
  set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [split_by_location [lrange $sinks 0 $half-1]] [split_by_location [lrange $sinks $half end]]]
}

set split 0
set resized 0
set stream [open $report_dir/eco.slew.rpt w]
foreach net $slow_nets {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      lappend sinks [list $sink_x $sink_y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set driver [$net getFirstOutput]
  if {[llength $sinks] > $split_loads} {
    set groups [split_by_location $sinks]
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
puts "eco: $split nets split by location, $resized drivers resized"

# Slew and capacitance are repaired on the extracted wires, since global
# route underestimates a few long nets. Setup is then repaired by sizing
# alone, so that no new net rests on an estimate, with a margin for the
# resized cells' moves and the reroute. With 10 ps the reroute took a
# repaired +10.2 ps to -9.1 ps (run tile-eco-5).
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin 30 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

report_stage eco_repaired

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
puts "eco: [llength $changed] new or resized cells"

# The nets of every new or resized cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
# nets of pins without an access point in an earlier attempt
set unroute_file $out_dir/eco_unroute.txt
if {[file exists $unroute_file]} {
  set stream [open $unroute_file r]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $unroute_file is not in the database"
    }
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $stream
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $nets] nets to route again"

# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that the repair did not touch (run tile-route-4:
# pin SI of a lane register, in the second pass). The signal nets of each
# such pin's instance are then added to eco_unroute.txt and the session
# exits with status 3, and the stage starts it again, with those nets'
# wires destroyed before routing. Any other error stops the stage.
proc eco_detailed_route {drc_report} {
  global block report_dir unroute_file
  set router_log $report_dir/eco_droute.log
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

# fill, then route
set fill_cells {}
foreach flavour $kit_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix FILL_ $fill_cells
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
eco_detailed_route $report_dir/eco.drc.rpt

# slew on the rerouted wires
# The repair above judges slew on the wires from before the reroute, which
# moved a scan flop's long net in tile-eco-6 to 320.9 ps against 320 at the
# slow corner. The routed block is therefore written and extracted in a
# session of its own (flow/lib/extract.tcl), as final.tcl extracts it, and
# the driver of every net with a load over 95% of the limit gets at
# least twice its drive, legalized and rerouted as above, for at most two
# rounds. A check that finds nothing changes nothing. A driver that has no
# size with twice its drive is listed and left; what is left after two
# rounds is counted in the log, and sign-off judges it.
set check_limit [expr {0.95e12 * [rsz::default_max_slew]}]
for {set round 1} {$round <= 3} {incr round} {
  write_db $out_dir/eco_check.odb
  exec env EXTRACT_DB=$out_dir/eco_check.odb EXTRACT_SPEF=$out_dir/eco_check.spef \
    openroad -exit -no_init -no_splash -threads $::env(THREADS) $flow_lib/extract.tcl \
    > $out_dir/eco_check_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/eco_check.spef
  }
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] > $check_limit} {
      set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $drivers $driver] < 0} {
        lappend drivers $driver
      }
    }
  }
  puts "eco: slew round $round, [llength $drivers] drivers with a load over [format %.0f $check_limit] ps"
  if {[llength $drivers] == 0} {
    break
  }
  if {$round == 3} {
    puts "eco: slew still over the check after two rounds"
    break
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  remove_fillers
  global_route -start_incremental
  set stream [open $report_dir/eco.slew_round$round.rpt w]
  set resized 0
  foreach driver $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> base drive flavour]} {
      puts $stream "[$inst getName]: $master has no sizes, left"
      continue
    }
    set sizes {}
    foreach lib_cell [get_lib_cells ${base}x*_ASAP7_75t_$flavour] {
      set cell [get_name $lib_cell]
      if {[regexp "^${base}x(\\d+)f?_ASAP7_75t_$flavour\$" $cell -> size] && $size >= 2 * $drive && ![get_property $lib_cell dont_use]} {
        lappend sizes [list $size $cell]
      }
    }
    if {[llength $sizes] == 0} {
      puts $stream "[$inst getName]: $master has no size with twice its drive, left"
      continue
    }
    set cell [lindex [lsort -integer -index 0 $sizes] 0 1]
    replace_cell [$inst getName] $cell
    puts $stream "[$inst getName]: $master to $cell"
    incr resized
  }
  close $stream
  if {$resized == 0} {
    filler_placement -prefix FILL_ $fill_cells
    global_connect
    global_route -end_incremental
    break
  }
  set locked {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] eq [$inst getMaster]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  filler_placement -prefix FILL_ $fill_cells
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/eco.congestion_round$round.rpt
  eco_detailed_route $report_dir/eco.drc_round$round.rpt
}
file delete $out_dir/eco_check.spef $out_dir/eco_check.odb

check_placement -verbose
check_stage eco

write_db $out_dir/eco.odb
