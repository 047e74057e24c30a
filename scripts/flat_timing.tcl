# libraries
# kit.tcl loops over a variable named corner, so the session's corner is set after it.
source [file dirname [info script]]/../flow/lib/kit.tcl
set corner $::env(FLAT_CORNER)
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
# The fakeram models have a typical view only, which serves at both corners and is
# derated in the SDC.
foreach master {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
  read_liberty $kit_home/lib/NLDM/$master.lib
}

# netlists
# The tile's own netlist takes the place of its timing view in every copy.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design dispatch_top
set tile_spefs $::env(FLAT_TILE_SPEFS)
set copies [get_cells -filter "ref_name == dispatch_tile" *]
if {[llength $copies] != [llength $tile_spefs]} {
  error "[llength $copies] tile copies in the top netlist against [llength $tile_spefs] tile parasitics files"
}

# parasitics
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT_DIR)/$corner.$mode
file mkdir $::env(FLAT_REPORT_DIR)
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
set copy 0
foreach spef $tile_spefs {
  read_spef -path u_tile_$copy $spef
  incr copy
}

# constraints
# With a clock tree, clocks are propagated before the SDC reads the mean arrival
# for its port budgets. Without one, clocks stay ideal in both levels.
set clocks $::env(FLAT_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# reports
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report.hold.rpt
set code_mask_pins [get_pins -quiet u_tile_*/code_mask]
if {[llength $code_mask_pins] && $mode ne "shift"} {
  report_checks -path_delay min_max -through $code_mask_pins -digits 1 > $report.code_mask.rpt
}
check_setup -verbose > $report.check_setup.rpt
report_parasitic_annotation -report_unannotated > $report.annotation.rpt

# worst path and failing endpoints of each check
# A check without a single constrained path reports no slack, which fails.
foreach check {setup hold} delay {max min} {
  set failing [sta::endpoint_violation_count $delay]
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "FLAT $corner $mode $check none: no constrained path"
    continue
  }
  set slack [sta::time_sta_ui [$worst slack]]
  set endpoint [get_full_name [$worst pin]]
  puts [format "FLAT %s %s %s %.1f ps, %d endpoints failing, worst at %s" \
    $corner $mode $check $slack $failing $endpoint]
}
set stream [open $report.annotation.rpt]
set annotation [read $stream]
close $stream
set unannotated unknown
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "FLAT $corner $mode unannotated $unannotated drivers"
