source [file dirname [info script]]/../lib/stage.tcl
source $flow_lib/tree.tcl
open_stage $out_dir/place.odb
set block [ord::get_db_block]

# hold buffers of the placement
set hold_buffers [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
}

# sram clock pins
# The tree builder puts macros on a tree of their own and clocks them well
# before the registers, so the SRAM clock pins come off the net here and are
# hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "dispatch_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

# tree
# The tiles are sinks of core_clk like the spine registers. Their clock pins
# sit at the middle of each tile's spine edge, one pair a column.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement

# Each SRAM joins the nearest ungated leaf net of its own clock, so its
# clock arrives with the registers that it talks to. The leaves are found by
# walking the tree from the clock's port through its buffers.
proc register_leaves {root} {
  set leaves {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm SI] ne "NULL"} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

set units [$block getDbUnitsPerMicron]
foreach entry $sram_clocks {
  lassign $entry inst root
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e30
  foreach leaf [register_leaves $root] {
    lassign $leaf net registers
    foreach register $registers {
      lassign [$register getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq "NULL"} {
    error "cts: no register leaf of $root found for [$inst getName]"
  }
  [$inst findITerm clk] connect $best
  puts [format "cts: %s on %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($units)}]]
}
detailed_placement
read_tree_constraints
estimate_parasitics -placement
report_tree cts_built core_clk

# gated branches brought up to the ungated registers
set delayed [balance_clock_gates core_clk $cts_delay_buffer $cts_gate_tolerance 3]
puts "clock gates delayed: $delayed buffers"

# repair against the built tree
read_tree_constraints
estimate_parasitics -placement
report_stage cts_tree
report_tree cts_tree core_clk

repair_timing -setup -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
check_stage cts

report_stage cts
report_tree cts core_clk
write_db $out_dir/cts.odb
