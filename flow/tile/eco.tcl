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

# Slew and capacitance are repaired on the extracted wires, since global
# route underestimates a few long nets. Setup is then repaired by sizing
# alone, so that no new net rests on an estimate, with a margin for the
# resized cells' moves.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -verbose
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
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 1
check_placement -verbose
check_stage eco

write_db $out_dir/eco.odb
