source [file dirname [info script]]/../lib/stage.tcl
source $flow_lib/tree.tcl
source $block_dir/eco_lib.tcl
open_stage $out_dir/eco.odb
set block [ord::get_db_block]
rename_instance_nets

# The ECO stage repairs on the wires from before its reroute, and the nets
# that it routes again come out longer than their estimate: in run
# tile-route-4 a repaired +30.1 ps became -5.1 ps, on paths through a
# BUFx10 of 64 loads over 19 x 23 um, and one BUFx24 net of 82 loads stayed
# over the slew check. This stage judges the rerouted tile on its own
# extraction and repairs it once more, and a tile that passes is written
# unchanged.
write_db $out_dir/eco_timing_check.odb
exec env EXTRACT_DB=$out_dir/eco_timing_check.odb EXTRACT_SPEF=$out_dir/eco_timing_input.spef \
  openroad -exit -no_init -no_splash -threads $::env(THREADS) $flow_lib/extract.tcl \
  > $out_dir/eco_timing_extract.log 2>@1
file delete $out_dir/eco_timing_check.odb
read_extracted [dict create slow $out_dir/eco_timing_input.spef fast $out_dir/eco_timing_input.spef]
report_stage eco_timing_routed

# long nets on paths within the margin, and nets over the slew check
set eco_timing_margin 15.0
set check_limit [expr {0.95e12 * [rsz::default_max_slew]}]
set nets [nets_over_slew $check_limit]
set slow_count [llength $nets]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $eco_timing_margin]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $split_loads} {
      lappend nets $net
    }
  }
}
puts "eco_timing: [llength $paths] endpoints within $eco_timing_margin ps, $slow_count nets over [format %.0f $check_limit] ps,\
  [expr {[llength $nets] - $slow_count}] long nets on those paths"

set worst [sta::worst_slack -max -corner slow]
if {[llength $nets] == 0 && $worst >= $eco_timing_margin} {
  puts "eco_timing: nothing to repair, setup [format %.1f $worst] ps"
  write_db $out_dir/eco_timing.odb
  file delete $out_dir/eco_timing_input.spef
  exit
}

# repair
set masters [instance_masters]
set route_nets [dict create]
foreach net [$block getNets] {
  dict set route_nets [$net getName] 1
}
remove_fillers
global_route -start_incremental
lassign [repair_long_nets $nets $report_dir/eco_timing.nets.rpt] split resized
puts "eco_timing: $split nets split by location, $resized drivers resized"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# parasitics of the changed nets
# A net that the repair has split or made has no extracted wire, and without
# an estimate the resizer times it with no wire at all. Those nets are timed
# on their placement estimate, joined to the extracted parasitics of every
# other net, as the top's ECO stage does.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set new [expr {![dict exists $route_nets [$net getName]]}]
  foreach iterm [$net getITerms] {
    if {![dict exists $masters [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {$new} {
    lappend changed [$net getName]
  }
}
estimate_parasitics -placement -spef_file $out_dir/eco_timing_estimate.spef
set stream [open $out_dir/eco_timing_changed_nets.txt w]
puts $stream [join $changed \n]
close $stream
foreach corner {slow fast} {
  puts [exec python3 $flow_lib/spef_merge.py $out_dir/eco_timing_input.spef $out_dir/eco_timing_estimate_$corner.spef \
    $out_dir/eco_timing_changed_nets.txt $out_dir/eco_timing_merged_$corner.spef]
}
puts "eco_timing: [llength $changed] nets timed on their placement estimate"
read_extracted [dict create slow $out_dir/eco_timing_merged_slow.spef fast $out_dir/eco_timing_merged_fast.spef]
report_stage eco_timing_estimate

repair_timing -setup -setup_margin 30 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage eco_timing_repaired

set unroute_file $out_dir/eco_timing_unroute.txt
lassign [legalize_changed $masters [listed_nets $unroute_file]] changed rerouted
puts "eco_timing: $changed new or resized cells, $rerouted nets to route again"

# fill, then route
filler_placement -prefix FILL_ [fill_cells]
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco_timing.congestion.rpt
eco_detailed_route $report_dir/eco_timing.drc.rpt $report_dir/eco_timing_droute.log $unroute_file
file delete {*}[glob $out_dir/eco_timing_*.spef]

check_placement -verbose
check_stage eco_timing

write_db $out_dir/eco_timing.odb
