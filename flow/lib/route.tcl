source [file dirname [info script]]/stage.tcl
source $flow_lib/tree.tcl
open_stage $out_dir/cts.odb
read_tree_constraints

# global route
set_global_routing_layer_adjustment $routing_layers_signal 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/groute.congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
read_tree_constraints
estimate_parasitics -global_routing
report_stage groute_initial

# repair on global route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_design.congestion.rpt
estimate_parasitics -global_routing

repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_timing.congestion.rpt
estimate_parasitics -global_routing

# decap
# Decaps go in ahead of the router, which then sees their M1 shapes.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
filler_placement -prefix DECAP_ $decap_cells
global_connect
check_placement -verbose
check_stage groute

report_stage groute
report_tree groute core_clk
write_db $out_dir/groute.odb

# judged before detailed routing
# Setup at global route has come out 20 to 45 ps worse than after
# detailed routing, so a small miss is carried on. Any overflow stops here.
set overflow 0
if {[file exists $report_dir/groute_timing.congestion.rpt]} {
  set stream [open $report_dir/groute_timing.congestion.rpt r]
  set overflow [regexp -all {violation type} [read $stream]]
  close $stream
}
set setup_floor -20.0
set setup_worst [sta::worst_slack -max -corner slow]
set hold_worst [sta::worst_slack -min -corner fast]
set stream [open $report_dir/groute.rpt a]
puts $stream "overflow_gcells $overflow"
close $stream
if {$overflow || $setup_worst < $setup_floor || $hold_worst < 0} {
  error [format "global route: %d overflowing gcells, setup %.1f ps, hold %.1f ps, not routed further" \
    $overflow $setup_worst $hold_worst]
}

# detailed route
detailed_route \
  -output_drc $report_dir/route.drc.rpt -output_maze $out_dir/route.maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/route.antenna.rpt

write_db $out_dir/route.odb
