source [file dirname [info script]]/../lib/stage.tcl

read_db $out_dir/place.odb
read_corners typical
source $kit_layer_rc
# M8 and M9 have no resistance in the platform, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $block_dir/clock.tcl
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set ::clock_tree_built 0
read_constraints $sdc_files
estimate_parasitics -placement

# power of the top's cells at the estimated activity
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
report_power > $report_dir/power.rpt

# macros
# The SRAMs draw the specification's estimate. Each tile draws the total of the tile's own
# power report, which is read from the tile's build and is an estimate too.
set tile_power [exec awk {/^Total/ {print $5; exit}} $::env(BUILD)/tile/reports/power.rpt]
array set sram_power {fakeram7_64x256 4.0e-3 fakeram7_256x32 2.5e-3 fakeram_256x64 2.5e-3}
set macro_power 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dispatch_tile"} {
    set power $tile_power
  } elseif {[info exists sram_power($master)]} {
    set power $sram_power($master)
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
}

# static drop, fed only at the bumps
# Each bump is a 16 um square on M9, the shape of its pin.
foreach net {VDD VSS} level [list 0.70 0.0] {
  set file $report_dir/bumps.$net.csv
  set stream [open $file w]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $stream [format "%.3f,%.3f,%.1f,%.2f" $x $y $bump_size $level]
  }
  close $stream
  tee -file $report_dir/ir.$net.rpt [list analyze_power_grid -net $net -corner typical \
    -vsrc $file -voltage_file $report_dir/ir.$net.csv]
}
puts [format "ir: macros %.1f mW, tiles %.1f mW each" [expr {1000 * $macro_power}] [expr {1000 * $tile_power}]]
