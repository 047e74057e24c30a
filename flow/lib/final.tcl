source [file dirname [info script]]/stage.tcl
source $flow_lib/tree.tcl
open_stage $out_dir/$::env(FINAL_INPUT)

# rows were filled ahead of the router and after the repair
global_connect
check_placement -verbose

# database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/final.v

# GDS
# The layer map is the platform's own, in its technology file. The LEFs are
# given by absolute path, because KLayout resolves relative ones from the
# folder of the DEF and drops every via it can't find with only a warning.
set stream [open $kit_home/KLayout/asap7.lyt r]
set technology [read $stream]
close $stream
set lefs ""
foreach lef [concat [list $kit_tech_lef] $kit_cell_lefs $macro_lefs] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
# A wire whose first or last segment is shorter than half its width is
# split wrongly unless the DEF reader joins each wire into one path; the
# tile of run tile-eco-7 gave six such warnings on M2.
if {![regsub {</lefdef>} $technology "  <joined-paths>true</joined-paths>\n  </lefdef>" technology]} {
  error "final: no lefdef section in the platform's layer map"
}
set stream [open $out_dir/final.lyt w]
puts -nonewline $stream $technology
close $stream

set cell_gds {}
foreach flavour $kit_flavours {
  lappend cell_gds $kit_home/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
# A hardened block's own GDS is merged in. The kit's SRAMs have none, so
# their cells stay empty and signoff reads them as black boxes.
if {[info exists macro_gds]} {
  set cell_gds [concat $cell_gds $macro_gds]
}
set ::env(GDS_ALLOW_EMPTY) {^fakeram}
exec klayout -zz -rd design_name=$design_name -rd in_def=$out_dir/final.def \
  -rd in_files=$cell_gds -rd seal_file= -rd layer_map= \
  -rd out_file=$out_dir/final.gds -rd tech_file=$out_dir/final.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $out_dir/gds.log

# parasitics
# The SDC is read again between two reads of the SPEF, so that port budgets
# count from the extracted arrival and the loads it sets are timed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_home/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}

report_stage final
report_tree final core_clk
report_check_types -max_slew -max_capacitance -max_fanout > $report_dir/final.drv_all.rpt
save_image -width 1600 $report_dir/final.png
