source [file dirname [info script]]/../lib/stage.tcl
open_stage $out_dir/place.odb

# first global route
# The clocks have no tree yet, so their nets are left out: core_clk alone has 18,800 sinks,
# and as one net it would stand for wiring that the tree will not have.
foreach clock {core_clk ctl_clk tck} {
  [[ord::get_db_block] findNet $clock] setSpecial
}
foreach {layer adjustment} $groute_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 15 -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose

# spine cross-sections
# Every west-to-east bus crosses the spine on M4 or M6, so the horizontal tracks at each column
# boundary and at each SRAM's centre are set against the nets whose route guides cross there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set spine_bottom [expr {[[[$block findInst u_tile_1] getBBox] yMax] / double($dbu)}]
set spine_top [expr {[[[$block findInst u_tile_0] getBBox] yMin] / double($dbu)}]
set columns {100.0 200.0 300.0}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "dispatch_tile"} {
    set box [$inst getBBox]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend srams [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set columns [lsort -real $columns]

set crossings [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M4 M6}} {
      continue
    }
    set box [$guide getBox]
    foreach x $columns {
      set position [expr {round($x * $dbu)}]
      if {[$box xMin] < $position && [$box xMax] > $position && "$x $layer" ni $seen} {
        lappend seen "$x $layer"
        dict incr crossings "$x $layer"
      }
    }
  }
}

set stream [open $report_dir/spine_tracks.rpt w]
puts $stream [format "%-8s %-8s %8s %8s %8s %8s %8s %8s" x_um sram m4_tracks m6_tracks usable m2_nets m4_nets m6_nets]
foreach x $columns {
  set blocked 0.0
  set on_sram no
  foreach sram $srams {
    lassign $sram x0 x1 y0 y1
    if {$x > $x0 && $x < $x1} {
      set blocked [expr {$y1 - $y0}]
      set on_sram yes
    }
  }
  set height [expr {$spine_top - $spine_bottom}]
  set m4 [expr {int(($height - $blocked) / 0.048)}]
  set m6 [expr {int($height / 0.064)}]
  set counts {}
  foreach layer {M2 M4 M6} {
    lappend counts [expr {[dict exists $crossings "$x $layer"] ? [dict get $crossings "$x $layer"] : 0}]
  }
  puts $stream [format "%-8.2f %-8s %8d %8d %8d %8d %8d %8d" $x $on_sram $m4 $m6 [expr {int(0.52 * ($m4 + $m6))}] {*}$counts]
}
close $stream

# overflow at the SRAM columns
# The congestion report gives each overflowing gcell with its direction but not its layer. Every
# horizontal overflow in the spine over an SRAM's width counts, since M4 and M6 carry the buses
# there.
set overflow 0
set text ""
if {[file exists $report_dir/congestion.rpt]} {
  set stream [open $report_dir/congestion.rpt r]
  set text [read $stream]
  close $stream
}
set pattern {violation type: (\w+) congestion[^\n]*\n[^\n]*\n[^\n]*\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)}
set entries [regexp -all -inline $pattern $text]
if {[string length $text] > 0 && [llength $entries] == 0} {
  error "spine: the congestion report could not be read"
}
foreach {match direction x0 y0 x1 y1} $entries {
  if {$direction ne "Horizontal" || $y1 <= $spine_bottom || $y0 >= $spine_top} {
    continue
  }
  foreach sram $srams {
    if {$x0 < [lindex $sram 1] && $x1 > [lindex $sram 0]} {
      incr overflow
      break
    }
  }
}
set stream [open $report_dir/spine_tracks.rpt a]
puts $stream "horizontal overflow gcells in the spine over SRAMs: $overflow"
close $stream
report_stage groute
write_db $out_dir/groute.odb

# picture of the placed top, cells shown without the supply grid
save_image -width 2800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $report_dir/place.png
if {$overflow} {
  error "spine: $overflow horizontal overflow gcells over SRAMs"
}
