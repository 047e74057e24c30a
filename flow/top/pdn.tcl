add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine cells and supply mesh
# The bumps are the only feed, so M8 and M9 are at the layers' largest width and M7 has a
# 5.4 um pitch. With M7 at 10.8 um and M8 and M9 at 1.6 um the estimated drop was 2.8%, against
# the top's 1.9%. M5 and M6 stay at the kit's width, and M6 at twice its pitch, to leave the
# spine's horizontal tracks to the buses.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 6.2 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default cut pitch break the deck's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# srams
# M5 straps cross each SRAM and land on its M4 supply bars.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

# tiles
# The tile's M6 straps are its supply pins. The top's M7 straps drop onto them.
define_pdn_grid -name tile -macro -cells dispatch_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen -dont_add_pins

# bumps
# The array is centred on the die, so the north and south tiles see the same rows from their
# spine edges. A pad is a pin on the M9 straps of its own net that lie wholly under it. VDD and
# VSS alternate in both directions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_columns [expr {int($die_width / $bump_pitch)}]
set bump_rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set bump_x0 [expr {$bump_pitch / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set m9 [[ord::get_db_tech] findLayer M9]
set sources {VDD {} VSS {}}
foreach net {VDD VSS} use {POWER GROUND} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setIoType INOUT
  $bterm setSigType $use
}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set pad [list [expr {round(($x - $bump_size / 2) * $dbu)}] [expr {round(($y - $bump_size / 2) * $dbu)}] \
      [expr {round(($x + $bump_size / 2) * $dbu)}] [expr {round(($y + $bump_size / 2) * $dbu)}]]
    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        if {[$box xMin] < [lindex $pad 0] || [$box xMax] > [lindex $pad 2]} {
          continue
        }
        odb::dbBox_create $bpin $m9 [$box xMin] [lindex $pad 1] [$box xMax] [lindex $pad 3]
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        foreach offset {-6 0 6} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
        }
      }
    }
    if {[llength [$bpin getBoxes]] == 0} {
      error "pdn: bump at $x $y meets no $net strap"
    }
    $bpin setPlacementStatus FIRM
  }
}
puts "pdn: $bump_rows x $bump_columns bumps from ($bump_x0, [format %.2f $bump_y0]) at $bump_pitch um"

# The sign-off's [power] table takes the same feed points.
set stream [open $report_dir/power_sources.toml w]
foreach net {VDD VSS} {
  puts $stream "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $stream
