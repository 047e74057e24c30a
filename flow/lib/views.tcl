source [file dirname [info script]]/stage.tcl

set views_dir $out_dir/views
file mkdir $views_dir
set view $::env(VIEW)

read_db $out_dir/final.odb

# abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  exit
}

# timing view of one corner
# Every view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output delays.
read_corners [list $view]
set_dont_use [get_lib_cells $kit_dont_use]
source $kit_layer_rc
source $block_dir/clock.tcl
read_spef $out_dir/final.spef

# The driving cell of the clock port would be counted into every arc, so
# the views are written from a copy of the constraints without it. The mode
# ports are left free, so that the shift paths have arcs too.
set sdc_copies {}
foreach file $sdc_files {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set copy $views_dir/[file tail $file]
  set stream [open $copy w]
  foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
      puts $stream $line
    }
  }
  close $stream
  lappend sdc_copies $copy
}
set ::clock_tree_built 1
read_constraints $sdc_copies
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}
read_spef $out_dir/final.spef

write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
  $views_dir/${design_name}_$view.lib
