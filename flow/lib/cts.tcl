source [file dirname [info script]]/stage.tcl
source $flow_lib/tree.tcl
open_stage $out_dir/place.odb

# hold buffers of the placement
# They were sized against ideal clocks and are repaired again against the
# tree, so they go before the tree is built.
set hold_buffers [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
}

# port band
# Port buffers, boundary registers and their hold buffers fill the rows
# along the south edge to about 90%, where global routing overflows. The
# placement is spread again from where it stands before the tree is built.
# It is not timing driven, because that would rebuffer the netlist and
# take out the port and hold buffers.
global_placement -skip_initial_place -routability_driven -density $place_density
detailed_placement

# tree
# The clock gates are found by the builder, which gives each gated branch
# its own tree.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement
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
# Hold is repaired with the kit's delay cells (HB*), which the platform bars
# with the other fractional drives. With plain buffers, three went into
# each port path and filled the rows along the south edge.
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
