source [file dirname [info script]]/../lib/stage.tcl
open_stage $out_dir/gplace.odb

# every port meets a buffer
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer

# Global routing read slews up to 40% above the placement estimate on about
# 3,000 pins of buffered nets, so the top repairs with a margin here.
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
detailed_placement
estimate_parasitics -placement
report_stage repair_design

repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
check_stage place

report_stage place
write_db $out_dir/place.odb
save_image -width 1600 $report_dir/place.png
