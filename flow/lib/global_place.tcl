source [file dirname [info script]]/stage.tcl
open_stage $out_dir/floorplan.odb

global_placement -timing_driven -density $place_density

# scan chains
set lengths [scan_stitch $scan_chains $scan_strip_width]
puts "scan chains: $lengths flops"
set stream [open $report_dir/scan.rpt w]
foreach chain $scan_chains length $lengths {
  puts $stream "[lindex $chain 0] [lindex $chain 1] $length"
}
close $stream

global_connect
estimate_parasitics -placement
report_stage gplace
check_stage gplace 0
write_db $out_dir/gplace.odb
