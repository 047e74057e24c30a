source [file dirname [info script]]/stage.tcl
open_stage $out_dir/gplace.odb

estimate_parasitics -placement
repair_design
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
