source [file dirname [info script]]/../lib/stage.tcl
source $flow_lib/tree.tcl
source $block_dir/eco_lib.tcl
open_stage $out_dir/route.odb
set block [ord::get_db_block]
rename_instance_nets

# extracted parasitics
read_extracted [dict create slow $out_dir/route.spef fast $out_dir/route.spef]
report_stage eco_routed
report_tree eco_routed core_clk

# repair
# Every cell that is neither new nor resized is locked while the new ones
# are legalized, so the routing of the rest stays valid.
set masters [instance_masters]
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
# split or its driver resized here first. The margin is twice that of the
# resizer because the reroute below moved an untouched net of 76 loads from
# 297 to 319 ps.
set slow_nets [nets_over_slew [expr {0.9e12 * [rsz::default_max_slew]}]]
lassign [repair_long_nets $slow_nets $report_dir/eco.slew.rpt] split resized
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

set unroute_file $out_dir/eco_unroute.txt
lassign [legalize_changed $masters [listed_nets $unroute_file]] changed rerouted
puts "eco: $changed new or resized cells"
puts "eco: $rerouted nets to route again"

# fill, then route
set fill_cells [fill_cells]
filler_placement -prefix FILL_ $fill_cells
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
eco_detailed_route $report_dir/eco.drc.rpt $report_dir/eco_droute.log $unroute_file

# slew on the rerouted wires
# The repair above judges slew on the wires from before the reroute, which
# moved a scan flop's long net in tile-eco-6 to 320.9 ps against 320 at the
# slow corner. The routed block is therefore written and extracted in a
# session of its own (flow/lib/extract.tcl), as final.tcl extracts it, and
# the driver of every net with a load over 95% of the limit gets at
# least twice its drive, legalized and rerouted as above, for at most two
# rounds. A check that finds nothing changes nothing. A driver that has no
# size with twice its drive is listed and left, and what is left after two
# rounds is counted in the log. The next stage (eco_timing.tcl) splits such
# a net when it has more loads than one buffer should drive.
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
  set masters [instance_masters]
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
  legalize_changed $masters {}
  filler_placement -prefix FILL_ $fill_cells
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/eco.congestion_round$round.rpt
  eco_detailed_route $report_dir/eco.drc_round$round.rpt $report_dir/eco_droute.log $unroute_file
}
file delete $out_dir/eco_check.spef $out_dir/eco_check.odb

check_placement -verbose
check_stage eco

write_db $out_dir/eco.odb
