source [file dirname [info script]]/stage.tcl

read_db $out_dir/place.odb
read_corners typical
source $kit_layer_rc
source $block_dir/clock.tcl
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set ::clock_tree_built 0
read_constraints $sdc_files
estimate_parasitics -placement

# power at the estimated activity
# Without a clock tree the clock net is ideal, so its wire and buffers are
# missing from this figure.
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
report_power > $report_dir/power.rpt

# static drop, fed at every shape of the top supply layer
foreach net {VDD VSS} {
  tee -file $report_dir/ir.$net.rpt [list analyze_power_grid -net $net -corner typical \
    -source_type FULL -voltage_file $report_dir/ir.$net.csv]
}
