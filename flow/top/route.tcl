source [file dirname [info script]]/../lib/stage.tcl
source $flow_lib/tree.tcl
source $block_dir/clock_repair.tcl
open_stage $out_dir/cts.odb
read_tree_constraints

# global route
# Every layer gives up a quarter of its tracks (setup.tcl), as in the
# spine's first global route. Two rounds against congestion left 7,034
# overflows on the spine of 175.50 um, and the detailed router 38,322
# violations after two passes, so the route now takes ten rounds.
# The global router drops a clock net's non-default rule whenever it meets
# congestion and then starts its rounds again, one net at a time; on the
# spine it had done so for 16 tree nets after 13 minutes. The rules come off
# every net here, so the tree routes at the default width and spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: non-default rule taken off $ndr_nets nets"

# routing blockages over the tile rows
# The tile's obstructions on M1 to M6 stop 0.48 um short of its outer edge
# and leave 0.2 um gaps at its sides. In run top-route-20 the routers used
# those gaps for port nets (57 M6 wires over the tiles, most beside them).
# Each tile row is blocked on M1 to M6 from its outer edge to 1 um short of
# its spine edge, where the tiles' pins reach 0.2 um in, so the port nets
# keep to M7 over the tiles. The band between a tile row and the die's edge
# stays open.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_tile_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$inst getOrient] eq "R0"}]
  if {[dict exists $rows $north]} {
    lassign [dict get $rows $north] x0 y0 x1 y1
    dict set rows $north [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set rows $north [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr {round(1.0 * $units)}]
set blockages 0
dict for {north box} $rows {
  lassign $box x0 y0 x1 y1
  if {$north} {
    set y0 [expr {$y0 + $margin}]
  } else {
    set y1 [expr {$y1 - $margin}]
  }
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
    incr blockages
  }
  puts [format "route: tile row blocked on M1-M6 at (%.3f %.3f) (%.3f %.3f) um" \
    [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
}
if {$blockages != 12} {
  error "route: expected two tile rows, blocked $blockages layer rectangles"
}
foreach {layer adjustment} $groute_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# A congestion report is written only where overflow remains, so those of
# an earlier run go first.
file delete -force $report_dir/groute.congestion.rpt $report_dir/groute_design.congestion.rpt \
  $report_dir/groute_timing.congestion.rpt
set last_congestion $report_dir/groute.congestion.rpt
global_route -congestion_iterations 10 -congestion_report_file $report_dir/groute.congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
read_tree_constraints
estimate_parasitics -global_routing
report_stage groute_initial

# slow clock wires
# The tree is judged again on global route parasitics, where the router's
# layers and detours are known, and the whole design is routed again after
# the repeaters go in. The incremental route that this replaced searched the
# nets near every overflowing gcell (FastRouteCore::findNetsNearPosition in a
# stack sample) and had not finished after 20 minutes (run top-route-14) and
# after an hour (run top-route-17). detailed_placement runs first because insert_buffer stopped
# with SIGFPE in the placer's legalizer in a session where it had not run yet.
set slow_wires [slow_clock_wires core_clk 30.0 60.0]
if {[dict size $slow_wires]} {
  # With global route parasitics in force, every insert_buffer reran the
  # router's congestion search (unfinished after 40 minutes on
  # top-route-13's tree), so the repeaters go in on placement parasitics.
  estimate_parasitics -placement
  detailed_placement
  puts "route: [repeat_clock_wires $slow_wires BUFx12f_ASAP7_75t_L 25.0] clock repeaters"
  detailed_placement
  file delete -force $report_dir/groute_clock.congestion.rpt
  set last_congestion $report_dir/groute_clock.congestion.rpt
  global_route -congestion_iterations 10 -congestion_report_file $report_dir/groute_clock.congestion.rpt \
    -allow_congestion -verbose
  estimate_parasitics -global_routing
  read_tree_constraints
  estimate_parasitics -global_routing
}

# repair on global route parasitics
# Every buffer that repair inserts reroutes its nets at once, and with overflow
# left each such reroute runs the router's overflow passes (in run
# top-route-12, repair_design of about 3,000 slew misses had not finished after
# 25 minutes, and a stack sample found it in those passes). The repair
# therefore runs only on a route without overflow, and otherwise the repair
# after detailed routing takes its place.
# After the tree the routed clock nets moved hold by up to 130 ps
# (top-route-8), so hold is repaired here with the same margin as at the
# clock stage, and setup by sizing and buffering.
set first_overflow 0
if {[file exists $report_dir/groute.congestion.rpt]} {
  set stream [open $report_dir/groute.congestion.rpt r]
  set first_overflow [regexp -all {violation type} [read $stream]]
  close $stream
}
if {$first_overflow == 0} {
  puts "route: $first_overflow overflowing gcells, repair on global route parasitics"
  repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/groute_design.congestion.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -skip_gate_cloning -verbose
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/groute_timing.congestion.rpt
  set last_congestion $report_dir/groute_timing.congestion.rpt
  estimate_parasitics -global_routing
  read_tree_constraints
  estimate_parasitics -global_routing
} else {
  puts "route: $first_overflow overflowing gcells, no repair on global route parasitics"
}

# decap and fill
# Every row is filled ahead of the router, which then sees the M1 shapes
# of the decaps. Decaps take the gaps first, and fillers the rest. Fill is
# matched to the threshold implant of its neighbours, so every flavour is
# offered.
set fill_cells {}
foreach flavour $kit_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose
check_stage groute

report_stage groute
report_tree groute core_clk
write_db $out_dir/route_global.odb

# judged before detailed routing
# The top is routed in any case, so that every pass reaches GDS and a full
# sign-off run. What global routing leaves is written to the report and the
# log, and the tile's rule (no overflow, setup above -20 ps, hold met)
# decides whether the pass is taken as closed.
set overflow 0
if {[file exists $last_congestion]} {
  set stream [open $last_congestion r]
  set overflow [regexp -all {violation type} [read $stream]]
  close $stream
}
set setup_worst [sta::worst_slack -max -corner slow]
set hold_worst [sta::worst_slack -min -corner fast]
set stream [open $report_dir/groute.rpt a]
puts $stream "overflow_gcells $overflow"
close $stream
if {$overflow || $setup_worst < -20.0 || $hold_worst < 0} {
  puts [format "route: not closed at global route, %d overflowing gcells, setup %.1f ps, hold %.1f ps" \
    $overflow $setup_worst $hold_worst]
}
