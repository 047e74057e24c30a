source [file dirname [info script]]/../lib/stage.tcl
source $flow_lib/tree.tcl

# Sign-off also times hold at the typical corner, where the derates on the
# longer clock paths left scan paths 46 ps short in the first routed pass, so
# this stage reads that corner as well.
rename read_corners read_flow_corners
proc read_corners {corners} {
  read_flow_corners [concat $corners typical]
}
open_stage $out_dir/route.odb
file delete -force $out_dir/eco.odb $out_dir/eco_groute.odb

# A net that has the name of an instance is renamed, since a SPEF reader
# takes its nodes (net:12) for pins of that instance and drops them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# extracted parasitics
foreach corner {slow fast typical} {
  read_spef -corner $corner $out_dir/route.spef
}
read_tree_constraints
foreach corner {slow fast typical} {
  read_spef -corner $corner $out_dir/route.spef
}
report_stage eco_routed
report_tree eco_routed core_clk

# M7 port pins
# Port pins on M7 are narrowed to the layer's width, centred on their track.
# Pins of twice that width, as the floorplan drew them before, left the
# router 687 rectangle-only and 155 spacing violations at the north and south
# edges (run top-route-18): a wider pin joined to a wire of the layer's width
# is no rectangle, and a shape wider than 0.032 um needs 0.072 um to the pin
# on the next track. The wires of those nets are routed again.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [$m7 getWidth]
set pin_nets {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      continue
    }
    set box [lindex $boxes 0]
    if {[$box getTechLayer] ne $m7 || [$box getDX] <= $m7_width} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_low [$box yMin]
    set y_high [$box yMax]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 [expr {$centre - $m7_width / 2}] $y_low [expr {$centre + $m7_width / 2}] $y_high
    $bpin setPlacementStatus $status
    lappend pin_nets [$bterm getNet]
  }
}
foreach net $pin_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $pin_nets] M7 port pins narrowed to $m7_width database units"

# The routed top goes on unchanged when extracted setup, hold, slew and
# capacitance are met and no pin was narrowed.
set setup_worst [sta::worst_slack -max -corner slow]
set hold_worst [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner typical])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_worst $hold_worst $electrical]
if {$setup_worst >= 0 && $hold_worst >= 0 && $electrical == 0 && [llength $pin_nets] == 0} {
  report_stage eco_repaired
  file delete -force $out_dir/eco_groute.odb
  write_db $out_dir/eco.odb
  exit
}

# repair
# The route stage repairs nothing while global routing overflows, so the
# first routed pass comes here with setup hundreds of ps short on thousands
# of endpoints. Setup repair then works on the worst fifth of the failing
# endpoints for at most 300 iterations, which bounds its run time; what is
# left stands in sign-off. On global route parasitics of run top-route-17 read from
# a file, the repair reached its best slack by sizing within 50 iterations
# and then stalled, because a wire read from a parasitics file is not
# buffered again (RSZ-0075).
set eco_setup_tns_percent 20
set eco_setup_iterations 300

# Unchanged cells are locked while new and resized ones are legalized, so
# the routing of the rest stays valid. Setup is repaired by buffering as well
# as sizing, because the route repairs nothing while overflow is left, and
# its global route gave single buffered wires of over 800 ps (top-route-13).
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
remove_fillers
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin 10 -skip_gate_cloning -repair_tns $eco_setup_tns_percent \
  -max_iterations $eco_setup_iterations -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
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

set nets {}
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
puts "eco: [llength $nets] nets to route again"

# fill, then route
set fill_cells {}
foreach flavour $kit_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix FILL_ $fill_cells
global_connect
# The touched nets get their guides from a full global route. An incremental
# route from the saved guides would also search the nets near every
# overflowing gcell, which in the route stage had not finished after an hour
# (run top-route-17). The detailed router keeps the wires of untouched nets
# and routes the rest.
foreach {layer adjustment} $groute_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
pin_access
file delete -force $report_dir/eco.congestion.rpt
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $report_dir/eco.congestion.rpt
# The detailed route runs in a session of its own (eco_route.tcl), which the
# stage repeats when the router stops on a pin without an access point.
file delete -force $out_dir/eco_unroute.txt
write_db $out_dir/eco_groute.odb
