source [file dirname [info script]]/../lib/stage.tcl

read_kit_lefs
read_corners {slow fast}
read_verilog $out_dir/synth.v
link_design $design_name

# scan flops
set swapped [scan_swap $scan_enable_port]
puts "scan swap: $swapped flops"
puts "scan gates: [scan_gates [port_net $scan_enable_port]] joined to $scan_enable_port"

# synthesis buffers go, repair_design buffers again on placed wires
remove_buffers
repair_tie_fanout -separation 1 [get_lib_pins [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]]
repair_tie_fanout -separation 1 [get_lib_pins [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]]

# outline
# The core height follows from the cell area at the placement utilization,
# in whole pairs of rows so that both edges carry a VSS rail.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$cell_area * $placement_growth / ($core_utilization * $core_width)}]
set row_pair [expr {2 * $kit_row_height}]
set core_height [expr {ceil($core_height / $row_pair - 1e-6) * $row_pair}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cell area %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $kit_tracks

# pins on the spine edge
# Interfaces follow the spine from west to east, each bus in bit order,
# spread evenly over every second M3 and M5 track. The clock pin sits at
# the middle on M5.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set slots {}
foreach layer {M3 M5} {
  set index 0
  foreach x [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {
    set micron [expr {double($x) / $units}]
    if {$index % $pin_min_tracks == 0 && $micron >= $pin_margin && $micron <= $die_width - $pin_margin} {
      lappend slots [list $micron $layer]
    }
    incr index
  }
}
set slots [lsort -real -index 0 $slots]

set middle [expr {$die_width / 2}]
set nearest [lindex [lsort -real -index 1 [lmap slot [lsearch -all -inline -index 1 $slots M5] {
  list [lindex $slot 0] [expr {abs([lindex $slot 0] - $middle)}]
}]] 0 0]
set slots [lsearch -all -inline -not -exact $slots [list $nearest M5]]
place_pin -pin_name $clock_port -layer M5 -location [list $nearest 0.1] -pin_size {0.024 0.2} -force_to_die_boundary

set ports {}
foreach group $pin_groups {
  lappend ports {*}[lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
}
set step [expr {double([llength $slots]) / [llength $ports]}]
set index 0
foreach port $ports {
  lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] x layer
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $units}]
  place_pin -pin_name $port -layer $layer -location [list $x 0.1] -pin_size [list $width 0.2] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on %d slots, %.3f um apart" [expr {[llength $ports] + 1}] [llength $slots] [expr {$step * ($die_width - 2 * $pin_margin) / [llength $slots]}]]

# taps
set ::env(TAP_CELL_NAME) $kit_tap_cell
set ::env(MACRO_ROWS_HALO_X) 0
set ::env(MACRO_ROWS_HALO_Y) 0
source $kit_home/openRoad/tapcell.tcl

# power grid
# Each strap pair is centred in its period. M5 repeats every pitch from the
# die edge, so abutted tiles continue the pattern, and M6 divides the core
# height into whole periods. The M6 straps are the supply pins that the top
# reaches from M7.
set m5_offset [expr {$strap_m5(pitch) / 2 - $core_margin_x - $strap_m5(width) - $strap_m5(spacing) / 2}]
set m6_periods [expr {max(1, round($core_height / $strap_m6(pitch)))}]
set m6_pitch [expr {round(1000 * $core_height / $m6_periods) / 1000.0}]
set m6_offset [expr {$m6_pitch / 2 - $strap_m6(width) - $strap_m6(spacing) / 2}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_m5(width) -spacing $strap_m5(spacing) \
  -pitch $strap_m5(pitch) -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $strap_m6(width) -spacing $strap_m6(spacing) \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# M2 over the rail vias
# The M1 to M5 stacks end their M2 only 5 nm past the last V1 cut, which the
# deck counts as no end cap, so a signal or flip-flop V1 on the nearest M2
# track breaks the 30 nm corner rule (V1.S.3) that the router doesn't know.
# The M2 is lengthened along the rail, flush across it, so every rail cut
# has its end cap and the 27 nm rule applies, which the track grid meets.
set m2 [$tech findLayer M2]
set end_cap [expr {round(0.018 * $units)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set rail_vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M1"} {
        lappend rail_vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    foreach box $rail_vias {
      lassign $box x1 y1 x2 y2
      odb::dbSBox_create $swire $m2 [expr {$x1 - $end_cap}] $y1 [expr {$x2 + $end_cap}] $y2 STRIPE
    }
  }
}

write_db $out_dir/floorplan.odb
report_floorplan floorplan
