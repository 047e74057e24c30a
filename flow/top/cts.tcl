source [file dirname [info script]]/../lib/stage.tcl
source $flow_lib/tree.tcl
source $block_dir/clock_repair.tcl
source $block_dir/scan.tcl
source $block_dir/scan_order.tcl
open_stage $out_dir/place.odb
set block [ord::get_db_block]

# hold buffers of the placement
set hold_buffers [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
}

# sram and tile clock pins
# The tree builder puts macros on a tree of their own and clocks them well
# before the registers, so the SRAM clock pins come off the net here and are
# hung on the register tree once it is built. The tiles' clock pins come off
# too and get a trunk of their own (below). Given the tiles as sinks, the
# builder balanced the top's registers against each tile pin plus the tile's
# insertion delay with a line of delay buffers in every branch (26 of them
# on one branch in run top-route-17), so that the registers arrived at 782 ps
# at the slow corner, and the 5% derates on the long branches that two
# registers do not share cost up to 80 ps of skew in the worst setup path of
# run top-route-19.
set sram_clocks {}
set tile_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$master getName] eq "dispatch_tile"} {
    lappend tile_clocks $inst
  } else {
    lappend sram_clocks [list $inst [[$pin getNet] getName]]
  }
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
set sram_buffers {}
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
  # An SRAM hung on a leaf net slowed it, and three shared one leaf in a
  # trial tree, 150 to 190 ps behind the registers. Each SRAM gets a buffer
  # of the leaf's own size from the net above that leaf.
  set leaf_buffer [[$best getFirstOutput] getInst]
  [$inst findITerm clk] connect [[$leaf_buffer findITerm A] getNet]
  lappend sram_buffers [list $inst [[$leaf_buffer getMaster] getName]]
  puts [format "cts: %s from above %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double($units)}]]
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry inst master
  set box [[$inst findITerm clk] getBBox]
  insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell $master \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
}
detailed_placement
read_tree_constraints
estimate_parasitics -placement
report_tree cts_built core_clk

# tile clock trunk
# As the plan's clock section draws it: from the port at the middle of the
# south edge to a root at the spine's middle, and along the spine to a tap at
# each column, which feeds the two tile pins at the middle of the tiles'
# spine edges through a leaf halfway to each pin. The trunk runs just south
# of the SRAM row, and every level is a buffer of the builder's root cell.
# a buffer for the given load pins at a place, and its input pin
proc trunk_buffer {pins x y} {
  global cts_root_buffer
  insert_buffer -load_pins $pins -buffer_cell $cts_root_buffer -location [list $x $y] \
    -buffer_name clktrunk -net_name clktrunk
  set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  return [get_pins [[$driver getInst] getName]/A]
}
set port_net [[$block findBTerm core_clk] getNet]
set sram_low 1e9
foreach entry $sram_clocks {
  set sram_low [expr {min($sram_low, [[[lindex $entry 0] getBBox] yMin] / double($units))}]
}
set trunk_y [expr {$sram_low - 6.0}]
set spine_low 1e9
foreach inst $tile_clocks {
  [$inst findITerm clk] connect $port_net
  set spine_low [expr {min($spine_low, [lindex [pin_um [$inst findITerm clk]] 1])}]
}
estimate_parasitics -placement
set taps [dict create]
foreach inst $tile_clocks {
  lassign [pin_um [$inst findITerm clk]] x y
  dict lappend taps [format %.3f $x] [trunk_buffer [get_pins [$inst getName]/clk] $x [expr {($y + $trunk_y) / 2.0}]]
}
set columns {}
dict for {x leaves} $taps {
  lappend columns [list $x [trunk_buffer $leaves $x $trunk_y]]
}
set columns [lsort -real -index 0 $columns]
set half [expr {[llength $columns] / 2}]
set sides {}
foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
  set x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
  lappend sides [list $x [trunk_buffer [lmap entry $part {lindex $entry 1}] $x $trunk_y]]
}
set root [trunk_buffer [lmap entry $sides {lindex $entry 1}] \
  [expr {([lindex $sides 0 0] + [lindex $sides end 0]) / 2.0}] $trunk_y]
set port_box [[$block findBTerm core_clk] getBBox]
set entry [trunk_buffer $root [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}] [expr {$spine_low + 2.0}]]
set entry_inst [[sta::sta_to_db_pin $entry] getInst]
detailed_placement
estimate_parasitics -placement

# register delay line
# The registers' tree gets one line of delay buffers at its top, which every
# register shares, until its register mean meets the latest tile pin plus
# the middle of the tile's insertion delay. Each round inserts as many
# buffers as the last round's delay a buffer says the gap needs, less a
# fifth. On the placement that run top-route-20 routes (run top-clock-2),
# the builder's registers arrived at 460.9 ps on average and the tile pins
# at up to 282.9 ps, and six buffers of the line took 119 ps.
proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {1e12 * [dict get $means slow]}]
}
proc tile_insertion {lib} {
  set stream [open $lib r]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"} $kind]
    if {![regexp $pattern $text -> value]} {
      error "cts: no ${kind}_clock_tree_path in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [expr {1e12 * [dict get $arrivals core_clk slow]}]
}
set tile_insertion [tile_insertion $tile_lib(slow)]
proc register_gap {} {
  global tile_clocks tile_insertion
  set latest 0.0
  foreach inst $tile_clocks {
    set latest [expr {max($latest, [pin_arrival [$inst getName]/clk])}]
  }
  return [expr {$latest + $tile_insertion - [register_mean core_clk]}]
}
set step 0.0
set count 1
set gap [register_gap]
for {set round 0} {$round < 16} {incr round} {
  puts [format "register line: registers %.1f ps ahead of the tiles' registers" $gap]
  if {$gap < max($step / 2.0, 5.0)} {
    break
  }
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $entry_inst} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -load_pins $loads -buffer_cell $cts_delay_buffer \
      -location [pin_um [sta::sta_to_db_pin [lindex $loads 0]]] -buffer_name clkdelay_line -net_name clkdelay_line
  }
  detailed_placement
  estimate_parasitics -placement
  set last $gap
  set gap [register_gap]
  set step [expr {($last - $gap) / $count}]
  puts [format "register line: %d buffers, %.1f ps a buffer" $count $step]
  set count [expr {max(1, int(0.8 * $gap / max($step, 1.0)))}]
}
report_tree cts_trunk core_clk

# ctl_clk against core_clk
# ctl_clk is timed with core_clk, and its small tree arrived 190 ps ahead of
# core_clk's in a trial tree, which cost thousands of hold buffers. Delay
# buffers go in at its root until the two means agree within one buffer.
set port_box [[$block findBTerm ctl_clk] getBBox]
set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units + 2.0}]]
# Each round inserts as many buffers as the last round's delay a buffer
# says the gap needs, less a fifth.
set step 0.0
set count 1
set gap [expr {[register_mean core_clk] - [register_mean ctl_clk]}]
for {set round 0} {$round < 12} {incr round} {
  puts [format "ctl_clk: %.1f ps ahead of core_clk" $gap]
  if {$gap < max($step / 2.0, 5.0)} {
    break
  }
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set loads {}
    foreach iterm [[$block findNet ctl_clk] getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -load_pins $loads -buffer_cell $cts_delay_buffer -location $port_location \
      -buffer_name clkdelay_ctl -net_name clkdelay_ctl
  }
  estimate_parasitics -placement
  set last $gap
  set gap [expr {[register_mean core_clk] - [register_mean ctl_clk]}]
  set step [expr {($last - $gap) / $count}]
  puts [format "ctl_clk: %d buffers, %.1f ps a buffer" $count $step]
  set count [expr {max(1, int(0.8 * $gap / max($step, 1.0)))}]
}
detailed_placement
estimate_parasitics -placement
report_tree cts_ctl ctl_clk

# tile clock pins
# Each tile pin then gets delay buffers until it arrives at the register
# mean less the middle of the tile's insertion delay. Before the trunk, the
# builder left the tiles' registers about 130 ps ahead of the top's, which
# failed hold on every tile output.
for {set round 0} {$round < 4} {incr round} {
  set target [expr {[register_mean core_clk] - $tile_insertion}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dispatch_tile"} {
      continue
    }
    set pin [$inst getName]/clk
    set gap [expr {$target - [pin_arrival $pin]}]
    set count [expr {min(int(round($gap / 25.0)), 12)}]
    puts [format "tile clock: %s %.1f ps early, %d buffers" $pin $gap [expr {max($count, 0)}]]
    set box [[$inst findITerm clk] getBBox]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cts_delay_buffer \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
        -buffer_name clkdelay_tile -net_name clkdelay_tile
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# gated branches brought up to the ungated registers
set delayed [balance_clock_gates core_clk $cts_delay_buffer $cts_gate_tolerance 3]
puts "clock gates delayed: $delayed buffers"

# registers on branch nets
foreach clock {core_clk ctl_clk} {
  puts "$clock: [move_branch_registers $clock] registers moved to leaf nets"
}
estimate_parasitics -placement

# long clock leaves
# The limit is the typical corner's but is met at the slow corner, because
# routed clock nets came out slower than the placement estimate.
set split [split_long_leaves 60.0 BUFx8_ASAP7_75t_L 25.0 60.0 3]
puts "long clock leaves: $split buffers"

# leaves across the sram row
set sram_high -1e9
foreach entry $sram_clocks {
  set sram_high [expr {max($sram_high, [[[lindex $entry 0] getBBox] yMax] / double($units))}]
}
puts "clock leaves across the sram row: [split_row_crossing_leaves $sram_low $sram_high] buffers"

# early port registers
# Sign-off allows 55.6 ps either side of the register mean at every corner,
# and this estimate only steers the flow. Half of that is kept for the
# change that routing makes to the tree.
set delayed [delay_early_port_registers core_clk 30.0 $cts_delay_buffer 3]
puts "port registers: $delayed delay buffers"

# scan chains by leaf net
# Placement stitched the chains by location, so neighbours often hung on
# different leaves and each such shift path took delay cells. The direct
# QN to SI wires that the new order leaves can be long, so slew and
# capacitance are repaired before the hold repair.
scan_reorder $scan_chain_count
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
detailed_placement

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
